// Projection of a window's excess vector, b = P e then c = W b, on four shared complex multiply-accumulates.
module cfr_projection_engine
  import cfr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               window_projection,
  input  logic                               window_empty,
  input  logic [SET_WIDTH-1:0]               window_set,
  input  logic [7:0][2*SAMPLE_WIDTH-1:0]     excess_vector,
  input  logic                               projection_blocked,
  output logic                               window_finished,
  output logic                               read_p,
  output logic                               read_w,
  output logic [7:0]                         read_address,    // {set, k}
  input  logic [3:0][2*SAMPLE_WIDTH-1:0]     p_data,          // P[j][k] for j = 0 to 3
  input  logic [3:0][2*SAMPLE_WIDTH-1:0]     w_data,          // W[k][j] for j = 0 to 3
  output logic [3:0]                         coef_valid,      // one bit a lane
  output logic                               coef_antenna,
  output logic [2*SAMPLE_WIDTH-1:0]          coef_data
);

  // Steps of a projection, counted from the cycle that reads P column 0.
  // Stage 1 reads column k of P in step k and accumulates it in step k+5.
  // Stage 2 reads row k of W in step k+11, so that it meets b, and loads c[k]
  // into the output register in step k+18.
  localparam logic [4:0] P_READ_LAST = 5'd7;
  localparam logic [4:0] EXCESS_FIRST = 5'd2;
  localparam logic [4:0] EXCESS_LAST = 5'd9;
  localparam logic [4:0] ACCUMULATE_FIRST = 5'd5;
  localparam logic [4:0] ACCUMULATE_LAST = 5'd12;
  localparam logic [4:0] B_LOAD = 5'd13;
  localparam logic [4:0] W_READ_FIRST = 5'd11;
  localparam logic [4:0] W_READ_LAST = 5'd18;
  localparam logic [4:0] C_LOAD_FIRST = 5'd18;
  localparam logic [4:0] C_LOAD_LAST = 5'd25;

  localparam int HALF = 16384;    // rounding constant of the shift by 15

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic signed [23:0] partial_t;
  typedef logic signed [18:0] term_low_t;
  typedef logic signed [16:0] term_high_t;
  typedef logic signed [22:0] accumulate_low_t;
  typedef logic signed [19:0] accumulate_high_t;
  typedef logic signed [21:0] sum_low_t;
  typedef logic signed [18:0] sum_high_t;

  logic [4:0]                          step;
  logic                                pending;
  logic                                start;
  logic                                running;
  logic [3:0]                          second_stage;    // one copy a multiply-accumulate
  logic [3:0][2*SAMPLE_WIDTH-1:0]      operand;         // e[k] in stage 1, b[j] in stage 2
  logic                                pipe_clk;
  logic                                operand_clk;
  logic                                accumulate_clk;
  logic                                c_clk;
  logic                                operand_enable;
  logic                                accumulate_enable;
  logic                                c_enable;
  logic [2:0]                          c_number;

  // A complex multiply-accumulate forms the products aI xI, aQ xQ, aI xQ and
  // aQ xI. Its terms and sums are indexed by part, 0 for I and 1 for Q.
  partial_t                            partial_high [4][4];
  partial_t                            partial_low [4][4];
  logic [16:0]                         piece_low [4][4];
  sample_t                             piece_high [4][4];
  accumulate_low_t                     accumulate_low [4][2];
  accumulate_high_t                    accumulate_high [4][2];
  term_low_t                           term_low [4][2];
  term_high_t                          term_high [4][2];
  sum_low_t                            sum_low [2];
  sum_high_t                           sum_high [2];

  // SATURATING ROUND
  // A sum split as high * 2^16 + low, with the rounding constant in low, is
  // shifted by 15 exactly as 2 * high + (low >>> 15).
  function automatic logic [SAMPLE_WIDTH-1:0] round_saturate(accumulate_high_t high, accumulate_low_t low);
    logic signed [23:0] value;
    value = (24'(high) <<< 1) + 24'(low >>> 15);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  // SEQUENCE
  assign start = (window_projection | pending) & ~projection_blocked & (step == 5'd0);
  assign running = step != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (window_projection) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == C_LOAD_LAST) begin
      step <= '0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  // The gather holds one window, so the next may not complete before this
  // projection has started and run its course.
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(window_projection && (pending || running)));
    end
  end
`endif

  // Writes may follow once the last row of W has been read.
  assign window_finished = window_empty | (step == W_READ_LAST);

  // SRAM READS
  assign read_p = start | (running & (step <= P_READ_LAST));
  assign read_w = (step >= W_READ_FIRST) & (step <= W_READ_LAST);
  assign read_address = {window_set, read_p ? step[2:0] : step[2:0] - W_READ_FIRST[2:0]};

  // CLOCK GATES
  assign operand_enable = ((step >= EXCESS_FIRST) & (step <= EXCESS_LAST)) | (step == B_LOAD);
  assign accumulate_enable = (step >= ACCUMULATE_FIRST) & (step <= ACCUMULATE_LAST);
  assign c_enable = (step >= C_LOAD_FIRST) & (step <= C_LOAD_LAST);

  cfr_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (running),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  cfr_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  cfr_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  cfr_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (c_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge pipe_clk) begin
    second_stage <= {4{step >= B_LOAD}};
  end

  // MULTIPLY-ACCUMULATES
  for (genvar mac = 0; mac < 4; mac++) begin : g_mac
    logic [2*SAMPLE_WIDTH-1:0] a;
    sample_t                   multiplicand [4];
    sample_t                   multiplier [4];

    // Operands: P[j][k] and e[k] in stage 1, W[k][j] and b[j] in stage 2.
    always_ff @(posedge operand_clk) begin
      if (step == B_LOAD) begin
        operand[mac] <= {round_saturate(accumulate_high[mac][1], accumulate_low[mac][1]),
                         round_saturate(accumulate_high[mac][0], accumulate_low[mac][0])};
      end else begin
        operand[mac] <= excess_vector[step[2:0] - EXCESS_FIRST[2:0]];
      end
    end

    assign a = second_stage[mac] ? w_data[mac] : p_data[mac];
    assign multiplicand[0] = a[15:0];
    assign multiplier[0] = operand[mac][15:0];
    assign multiplicand[1] = a[31:16];
    assign multiplier[1] = operand[mac][31:16];
    assign multiplicand[2] = a[15:0];
    assign multiplier[2] = operand[mac][31:16];
    assign multiplicand[3] = a[31:16];
    assign multiplier[3] = operand[mac][15:0];

    // A 16 x 16 product takes two stages. The first multiplies by the signed
    // high byte and the unsigned low byte of the multiplier apart. The second
    // adds the two into the product, kept as high * 2^16 + low so that no
    // adder further on spans the whole 36-bit sum. The low partial is widened
    // by concatenation, because one synthesis front end sign-extends a size
    // cast of a part-select taken from a signed type.
    for (genvar product = 0; product < 4; product++) begin : g_product
      logic signed [7:0] multiplier_high;
      logic signed [8:0] multiplier_low;

      assign multiplier_high = multiplier[product][15:8];
      assign multiplier_low = {1'b0, multiplier[product][7:0]};

      always_ff @(posedge pipe_clk) begin
        partial_high[mac][product] <= multiplicand[product] * multiplier_high;
        partial_low[mac][product] <= multiplicand[product] * multiplier_low;
        piece_low[mac][product] <= {1'b0, partial_high[mac][product][7:0], 8'h00} + {1'b0, partial_low[mac][product][15:0]};
        piece_high[mac][product] <= 16'(partial_high[mac][product] >>> 8) + 16'(partial_low[mac][product] >>> 16);
      end
    end

    // STAGE 1 ACCUMULATORS
    always_ff @(posedge accumulate_clk) begin
      accumulate_low[mac][0] <= (step == ACCUMULATE_FIRST ? 23'(HALF) : accumulate_low[mac][0])
                              + 23'(piece_low[mac][0]) - 23'(piece_low[mac][1]);
      accumulate_low[mac][1] <= (step == ACCUMULATE_FIRST ? 23'(HALF) : accumulate_low[mac][1])
                              + 23'(piece_low[mac][2]) + 23'(piece_low[mac][3]);
      accumulate_high[mac][0] <= (step == ACCUMULATE_FIRST ? '0 : accumulate_high[mac][0])
                               + 20'(piece_high[mac][0]) - 20'(piece_high[mac][1]);
      accumulate_high[mac][1] <= (step == ACCUMULATE_FIRST ? '0 : accumulate_high[mac][1])
                               + 20'(piece_high[mac][2]) + 20'(piece_high[mac][3]);
    end

    // STAGE 2 TERMS
    always_ff @(posedge pipe_clk) begin
      term_low[mac][0] <= 19'(piece_low[mac][0]) - 19'(piece_low[mac][1]);
      term_low[mac][1] <= 19'(piece_low[mac][2]) + 19'(piece_low[mac][3]);
      term_high[mac][0] <= 17'(piece_high[mac][0]) - 17'(piece_high[mac][1]);
      term_high[mac][1] <= 17'(piece_high[mac][2]) + 17'(piece_high[mac][3]);
    end
  end

  // STAGE 2 SUMS
  for (genvar part = 0; part < 2; part++) begin : g_sum
    always_ff @(posedge pipe_clk) begin
      sum_low[part] <= 22'(HALF) + 22'(term_low[0][part]) + 22'(term_low[1][part]) + 22'(term_low[2][part]) + 22'(term_low[3][part]);
      sum_high[part] <= 19'(term_high[0][part]) + 19'(term_high[1][part]) + 19'(term_high[2][part]) + 19'(term_high[3][part]);
    end
  end

  // COEFFICIENTS
  // c[k] goes to lane k/2 as antenna k mod 2.
  assign c_number = step[2:0] - C_LOAD_FIRST[2:0];

  always_ff @(posedge c_clk) begin
    coef_data <= {round_saturate(20'(sum_high[1]), 23'(sum_low[1])), round_saturate(20'(sum_high[0]), 23'(sum_low[0]))};
    coef_antenna <= c_number[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        coef_valid[lane] <= c_enable & (c_number[2:1] == 2'(lane));
      end
    end
  end

endmodule
