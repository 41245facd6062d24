// Combiner of one antenna: the delayed sample less the generators' sum, rounded and saturated.
module cfr_combiner (
  input  logic               clk,
  input  logic [31:0]        sample,          // x, I [15:0] and Q [31:16]
  input  logic signed [18:0] correction,      // (16384 - S) >> 15, I in one cycle and Q in the next
  output logic [31:0]        combined         // y, in the cycle of the Q correction
);

  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic [15:0]        combined_i;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ROUNDING
  // The low 15 bits of x*32768 are zero, so (x*32768 - S + 16384) >> 15 equals x plus
  // (16384 - S) >> 15.
  assign total_i = 20'(signed'(sample[15:0])) + 20'(correction);
  assign total_q = 20'(signed'(sample[31:16])) + 20'(correction);

  always_ff @(posedge clk) begin
    combined_i <= saturate(total_i);
  end

  assign combined = {saturate(total_q), combined_i};

endmodule
