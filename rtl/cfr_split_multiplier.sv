// Multiply-add over two stages, with the multiplier split into a low and a high part.
module cfr_split_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic        [16:0] multiplier,
  input  logic        [15:0] addend,
  output logic        [16:0] product      // bits 32:16 of multiplicand * multiplier + addend, two cycles later
);

  logic signed [26:0] low_sum;
  logic signed [17:0] low;
  logic signed [23:0] high;

  // PARTIAL PRODUCTS
  // Bits 8:0 of the low part carry nothing into bit 16, so they are not kept.
  assign low_sum = 27'(multiplicand * signed'({1'b0, multiplier[8:0]})) + 27'(signed'({1'b0, addend}));

  always_ff @(posedge clk) begin
    low <= 18'(low_sum >>> 9);
    high <= 24'(multiplicand * signed'({1'b0, multiplier[16:9]}));
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= 17'((high + 24'(low)) >> 7);
  end

endmodule
