// Excess of an antenna's window peak over its threshold, e = x(1 - T/|x|), for pairs of records.
module cfr_peak_scaler (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,      // two records in consecutive cycles, then a rest
  input  logic               in_hit,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic        [31:0] in_power,
  input  logic        [15:0] in_threshold,
  input  logic        [17:0] in_tag,
  output logic               out_valid,
  output logic               out_hit,
  output logic        [15:0] out_excess,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic        [17:0] out_tag
);

  // SCHEDULE
  // Two multipliers serve every product of both records in turn, so the next pair may
  // follow SCALER_CYCLES cycles after this one.
  localparam int ROOT_STAGE = 4;                    // m and T, after the root's four cycles
  localparam int SQUARE_STAGE = ROOT_STAGE + 1;     // y * y
  localparam int SERIES_STAGE = SQUARE_STAGE + 2;   // y2 * y2 and f12
  localparam int RECIPROCAL_STAGE = SERIES_STAGE + 2;
  localparam int QUOTIENT_STAGE = RECIPROCAL_STAGE + 2;
  localparam int SCALE_STAGE = QUOTIENT_STAGE + 2;
  localparam int SCALER_CYCLES = SCALE_STAGE + 2;

  logic [SCALER_CYCLES:1] valid_pipe;
  logic [15:0]            root;
  logic [15:0]            threshold_pipe [1:ROOT_STAGE];
  logic [3:0]             shift;
  logic [15:0]            shifted_8;
  logic [15:0]            shifted_4;
  logic [15:0]            shifted_2;
  logic [15:0]            normalized;
  logic                   restoring;
  logic [15:0]            remainder;
  logic [15:0]            y;
  logic [15:0]            y_pipe [1:3];
  logic [18:0]            record_head;
  logic [31:0]            sample_head;
  logic [15:0]            excess_head;
  logic [16:0]            quotient_head;
  logic [2:1]             restoring_pipe;
  logic                   square;
  logic                   series;
  logic                   reciprocal;
  logic                   quotient;
  logic                   scale;
  logic [15:0]            inverse_quotient;
  logic signed [17:0]     first_multiplicand;
  logic [16:0]            first_multiplier;
  logic [15:0]            first_addend;
  logic [16:0]            first_product;
  logic signed [17:0]     second_multiplicand;
  logic [16:0]            second_multiplier;
  logic [15:0]            second_addend;
  logic [16:0]            second_product;
  logic                   hit;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SCALER_CYCLES-1:1], in_valid};
    end
  end

  // pairs only, and a hit over its threshold
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && valid_pipe[1] && valid_pipe[2]));
      assert (!(valid_pipe[1] && !valid_pipe[2] && !in_valid));
      assert (!(in_valid && !valid_pipe[1] && |valid_pipe[SCALER_CYCLES-2:2]));
      assert (!(in_valid && in_hit && in_power <= in_threshold * in_threshold));
    end
  end
`endif

  assign square = valid_pipe[SQUARE_STAGE];
  assign series = valid_pipe[SERIES_STAGE];
  assign reciprocal = valid_pipe[RECIPROCAL_STAGE];
  assign quotient = valid_pipe[QUOTIENT_STAGE];
  assign scale = valid_pipe[SCALE_STAGE];
  assign out_valid = valid_pipe[SCALER_CYCLES];

  // RECORD HOLDING
  cfr_pair_buffer #(.WIDTH(19)) u_record_buffer (
    .clk  (clk),
    .push (in_valid),
    .pop  (out_valid),
    .data ({in_hit, in_tag}),
    .head (record_head)
  );

  cfr_pair_buffer #(.WIDTH(32)) u_sample_buffer (
    .clk  (clk),
    .push (in_valid),
    .pop  (scale),
    .data ({in_q, in_i}),
    .head (sample_head)
  );

  // MAGNITUDE
  cfr_integer_sqrt u_sqrt (
    .clk      (clk),
    .radicand (in_power),
    .root     (root)
  );

  always_ff @(posedge clk) begin
    threshold_pipe[1] <= in_threshold;
    for (int stage = 2; stage <= ROOT_STAGE; stage++) begin
      threshold_pipe[stage] <= threshold_pipe[stage-1];
    end
  end

  // NORMALIZATION AND RESTORING STEP
  // A record without a hit may have m = 0, and its results are cleared at the output.
  assign shift[3] = root[15:8] == '0;
  assign shifted_8 = shift[3] ? {root[7:0], 8'd0} : root;
  assign shift[2] = shifted_8[15:12] == '0;
  assign shifted_4 = shift[2] ? {shifted_8[11:0], 4'd0} : shifted_8;
  assign shift[1] = shifted_4[15:14] == '0;
  assign shifted_2 = shift[1] ? {shifted_4[13:0], 2'd0} : shifted_4;
  assign shift[0] = !shifted_2[15];
  assign normalized = shift[0] ? {shifted_2[14:0], 1'b0} : shifted_2;
  assign restoring = {threshold_pipe[ROOT_STAGE], 1'b0} >= {1'b0, root};
  assign remainder = 16'({threshold_pipe[ROOT_STAGE], 1'b0} - (restoring ? {1'b0, root} : 17'd0));
  assign y = 16'(-normalized);

  always_ff @(posedge clk) begin
    y_pipe[1] <= y;
    y_pipe[2] <= y_pipe[1];
    y_pipe[3] <= y_pipe[2];
  end

  cfr_pair_buffer #(.WIDTH(16)) u_excess_buffer (
    .clk  (clk),
    .push (valid_pipe[ROOT_STAGE]),
    .pop  (out_valid),
    .data (root - threshold_pipe[ROOT_STAGE]),
    .head (excess_head)
  );

  // R1 is taken to the scale of bn, so that the quotient is a fixed slice of R1 * r.
  cfr_pair_buffer #(.WIDTH(17)) u_quotient_buffer (
    .clk  (clk),
    .push (valid_pipe[ROOT_STAGE]),
    .pop  (quotient),
    .data ({restoring, remainder << shift}),
    .head (quotient_head)
  );

  always_ff @(posedge clk) begin
    restoring_pipe[1] <= quotient_head[16];
    restoring_pipe[2] <= restoring_pipe[1];
  end

  // OPERANDS
  // A product is read two cycles after it is issued, as bits 32:16 of its sum. The first
  // multiplier gives y2 at bits 30:16, y4 at 28:16 and r at 32:16, the second f12 at
  // 32:16 and q16 without its top bit at 31:17. The scale step takes s16 as ~q16 + 1,
  // so x is added once more, together with the rounding.
  assign inverse_quotient = ~{restoring_pipe[2], second_product[15:1]};

  assign first_multiplicand = ({18{square}} & {2'b0, y_pipe[1]})
                            | ({18{series}} & {3'b0, first_product[14:0]})
                            | ({18{reciprocal}} & {1'b0, second_product})
                            | ({18{scale}} & 18'(signed'(sample_head[15:0])));
  assign first_multiplier = ({17{square}} & {1'b0, y_pipe[1]})
                          | ({17{series}} & {2'b0, first_product[14:0]})
                          | ({17{reciprocal}} & {4'b1000, first_product[12:0]})
                          | ({17{scale}} & {1'b0, inverse_quotient});
  assign first_addend = {16{scale}} & {~sample_head[15], sample_head[14:0]};

  assign second_multiplicand = ({18{series}} & {2'b01, y_pipe[3]})
                             | ({18{quotient}} & {2'b0, quotient_head[15:0]})
                             | ({18{scale}} & 18'(signed'(sample_head[31:16])));
  assign second_multiplier = ({17{series}} & {2'b10, first_product[14:0]})
                           | ({17{quotient}} & first_product)
                           | ({17{scale}} & {1'b0, inverse_quotient});
  assign second_addend = {16{scale}} & {~sample_head[31], sample_head[30:16]};

  // PRODUCTS
  cfr_split_multiplier u_first_multiplier (
    .clk          (clk),
    .multiplicand (first_multiplicand),
    .multiplier   (first_multiplier),
    .addend       (first_addend),
    .product      (first_product)
  );

  cfr_split_multiplier u_second_multiplier (
    .clk          (clk),
    .multiplicand (second_multiplicand),
    .multiplier   (second_multiplier),
    .addend       (second_addend),
    .product      (second_product)
  );

  // OUTPUTS
  assign hit = record_head[18];
  assign out_hit = hit;
  assign out_tag = record_head[17:0];
  assign out_excess = {16{hit}} & excess_head;
  assign out_i = {16{hit}} & first_product[15:0];
  assign out_q = {16{hit}} & second_product[15:0];

endmodule
