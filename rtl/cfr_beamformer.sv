// Beamformer of the lane's antenna pair: four beams times their weights over four cycles of a slot.
module cfr_beamformer
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   token,
  input  logic                   sample,        // the slot fields hold for four cycles from the token
  input  logic                   first,
  input  logic [SET_WIDTH-1:0]   set,
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic [127:0]           beams,
  input  logic                   weight_write,
  input  logic [6:0]             weight_address,
  input  logic [47:0]            weight_data,
  output logic                   result_strobe, // ten cycles after the token
  output logic                   result_sample, // the result holds for four cycles from the strobe
  output logic                   result_first,
  output logic [SET_WIDTH-1:0]   result_set,
  output logic [INDEX_WIDTH-1:0] result_index,
  output logic [63:0]            result_pair
);

  localparam int TAG_WIDTH = 2 + SET_WIDTH + INDEX_WIDTH;
  localparam logic signed [30:0] ROUNDING = 31'sd1024;

  logic [9:1]            token_delay;
  logic [8:1]            mac_delay;
  logic                  weight_read;
  logic [1:0]            read_beam;
  logic [47:0]           weight_word;
  logic                  late_clk;
  logic                  middle_clk;
  logic                  result_clk;
  logic [63:0]           late_beams;
  logic [TAG_WIDTH-1:0]  late_tag;
  logic [TAG_WIDTH-1:0]  middle_tag;
  logic signed [15:0]    operand_i;
  logic signed [15:0]    operand_q;
  logic signed [27:0]    product_ii [2];
  logic signed [27:0]    product_qq [2];
  logic signed [27:0]    product_iq [2];
  logic signed [27:0]    product_qi [2];
  logic signed [28:0]    term_i [2];
  logic signed [28:0]    term_q [2];
  logic signed [30:0]    sum_i [2];
  logic signed [30:0]    sum_q [2];

  // Clips sum >> 11 to 16 bits. The sum starts at 1024, which rounds the shift.
  function automatic logic [15:0] saturate(input logic [19:0] shifted);
    if (shifted[19:15] == {5{shifted[19]}}) begin
      return shifted[15:0];
    end
    return {shifted[19], {15{!shifted[19]}}};
  endfunction

  // SLOT TIMING
  always_ff @(posedge clk) begin
    if (reset) begin
      token_delay <= '0;
      mac_delay <= '0;
      result_strobe <= 1'b0;
    end else begin
      token_delay <= {token_delay[8:1], token};
      mac_delay <= {mac_delay[7:1], token & sample};
      result_strobe <= token_delay[9];
    end
  end

`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(token && |token_delay[SLOT_CYCLES-1:1]));
      assert (!(weight_write && weight_read));
    end
  end
`endif

  // WEIGHT READS
  // Beam b of a sample slot is read in cycle b after the token, while the set still holds.
  assign weight_read = (token & sample) | |mac_delay[3:1];
  assign read_beam = {mac_delay[2] | mac_delay[3], mac_delay[1] | mac_delay[3]};

  cfr_weight_ram u_weight_ram (
    .clk        (clk),
    .reset      (reset),
    .enable     (weight_read | weight_write),
    .write      (weight_write),
    .address    (weight_write ? weight_address : {set, read_beam}),
    .write_data (weight_data),
    .read_data  (weight_word)
  );

  // SLOT STAGES
  // Beams 2 and 3 and the slot tag are kept past the four cycles in which the fields hold.
  cfr_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (token_delay[3]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_beams <= beams[127:64];
    late_tag <= {sample, first, set, index};
  end

  cfr_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (token_delay[7]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_tag <= late_tag;
  end

  // OPERANDS
  // Beam b is registered to meet its weight word in cycle b + 3 after the token.
  always_ff @(posedge clk) begin
    operand_i <= ({16{mac_delay[2]}} & beams[15:0])
               | ({16{mac_delay[3]}} & beams[47:32])
               | ({16{mac_delay[4]}} & late_beams[15:0])
               | ({16{mac_delay[5]}} & late_beams[47:32]);
    operand_q <= ({16{mac_delay[2]}} & beams[31:16])
               | ({16{mac_delay[3]}} & beams[63:48])
               | ({16{mac_delay[4]}} & late_beams[31:16])
               | ({16{mac_delay[5]}} & late_beams[63:48]);
  end

  // COMPLEX MULTIPLY-ACCUMULATE
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;

    assign weight_i = weight_word[24 * antenna +: 12];
    assign weight_q = weight_word[24 * antenna + 12 +: 12];

    always_ff @(posedge clk) begin
      product_ii[antenna] <= operand_i * weight_i;
      product_qq[antenna] <= operand_q * weight_q;
      product_iq[antenna] <= operand_i * weight_q;
      product_qi[antenna] <= operand_q * weight_i;
    end

    always_ff @(posedge clk) begin
      term_i[antenna] <= 29'(product_ii[antenna]) - 29'(product_qq[antenna]);
      term_q[antenna] <= 29'(product_iq[antenna]) + 29'(product_qi[antenna]);
    end

    always_ff @(posedge clk) begin
      if (|mac_delay[8:5]) begin
        sum_i[antenna] <= (mac_delay[5] ? ROUNDING : sum_i[antenna]) + 31'(term_i[antenna]);
        sum_q[antenna] <= (mac_delay[5] ? ROUNDING : sum_q[antenna]) + 31'(term_q[antenna]);
      end
    end
  end

  // RESULT
  cfr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (token_delay[9]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    {result_sample, result_first, result_set, result_index} <= middle_tag;
    result_pair <= {saturate(sum_q[1][30:11]), saturate(sum_i[1][30:11]),
                    saturate(sum_q[0][30:11]), saturate(sum_i[0][30:11])};
  end

endmodule
