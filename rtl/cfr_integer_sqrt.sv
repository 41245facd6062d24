// Integer square root of a 32-bit power by non-restoring digit recurrence, four digits a cycle.
module cfr_integer_sqrt (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root      // floor(sqrt(radicand)), four cycles after the radicand
);

  // DIGIT STEPS
  // A negative remainder is not restored. The next step adds 4Q + 3 to it instead of
  // subtracting 4Q + 1, where Q is the partial root, and the digit is 1 when the new
  // remainder is not negative. Before step n the remainder fits in n + 2 bits and the
  // partial root has n digits below a leading zero.
  for (genvar n = 0; n < 16; n++) begin : g_step
    logic [31-2*n:0]     rest;
    logic signed [n+1:0] remainder;
    logic [n:0]          partial;
    logic signed [n+3:0] dividend;
    logic signed [n+3:0] operand;
    // The last step reads only the sign of its sum, and the root drops the leading zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [n+2:0] sum;
    logic [n+1:0]        next_partial;
    /* verilator lint_on UNUSEDSIGNAL */

    if (n == 0) begin : g_first
      assign rest = radicand;
      assign remainder = '0;
      assign partial = 1'b0;
    end else if (n % 4 == 0) begin : g_registered
      assign rest = g_step[n-1].g_stage.rest_q;
      assign remainder = g_step[n-1].g_stage.remainder_q;
      assign partial = g_step[n-1].g_stage.partial_q;
    end else begin : g_chained
      assign rest = g_step[n-1].rest[29-2*(n-1):0];
      assign remainder = g_step[n-1].sum;
      assign partial = g_step[n-1].next_partial;
    end

    assign dividend = {remainder, rest[31-2*n:30-2*n]};
    assign operand = remainder[n+1] ? {1'b0, partial, 2'b11} : {1'b1, ~partial, 2'b11};
    assign sum = (n+3)'(dividend + operand);
    assign next_partial = {partial, !sum[n+2]};

    // STAGE REGISTERS
    if (n % 4 == 3 && n < 15) begin : g_stage
      logic [29-2*n:0]     rest_q;
      logic signed [n+2:0] remainder_q;
      logic [n+1:0]        partial_q;

      always_ff @(posedge clk) begin
        rest_q <= rest[29-2*n:0];
        remainder_q <= sum;
        partial_q <= next_partial;
      end
    end
  end

  // ROOT
  always_ff @(posedge clk) begin
    root <= g_step[15].next_partial[15:0];
  end

endmodule
