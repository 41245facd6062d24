// Bad input: projection partition whose lane 2 records arrive independently of lane 0's.
module gather_context
  import cfr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              even_valid,      // lane 0
  input  logic                              even_antenna,
  input  logic                              lane2_valid,
  input  logic                              lane2_antenna,
  input  logic [1:0]                        odd_valid,       // lanes 1 and 3
  input  logic [1:0]                        odd_antenna,
  input  logic [3:0]                        peak_hit,
  input  logic [3:0][WINDOW_TAG_WIDTH-1:0]  peak_window,
  input  logic [3:0][INDEX_WIDTH-1:0]       peak_index,
  input  logic [3:0][SET_WIDTH-1:0]         peak_set,
  input  logic [3:0][SAMPLE_WIDTH-1:0]      peak_excess,
  input  logic [3:0][2*SAMPLE_WIDTH-1:0]    peak_data,
  input  logic                              cfg_valid,
  input  logic                              cfg_matrix,
  input  logic [8:0]                        cfg_address,
  input  logic [63:0]                       cfg_data,
  input  logic [WINDOW_TAG_WIDTH-1:0]       cfg_window,
  output logic [3:0]                        coef_valid,
  output logic [3:0]                        coef_antenna,
  output logic [3:0][WINDOW_TAG_WIDTH-1:0]  coef_window,
  output logic [3:0][INDEX_WIDTH-1:0]       coef_index,
  output logic [3:0][SET_WIDTH-1:0]         coef_set,
  output logic [3:0][2*SAMPLE_WIDTH-1:0]    coef_data
);

  cfr_projection u_projection (
    .clk, .rst_n,
    .peak0_valid(even_valid), .peak0_antenna(even_antenna), .peak0_hit(peak_hit[0]), .peak0_window(peak_window[0]),
    .peak0_index(peak_index[0]), .peak0_set(peak_set[0]), .peak0_excess(peak_excess[0]), .peak0_data(peak_data[0]),
    .peak1_valid(odd_valid[0]), .peak1_antenna(odd_antenna[0]), .peak1_hit(peak_hit[1]), .peak1_window(peak_window[1]),
    .peak1_index(peak_index[1]), .peak1_set(peak_set[1]), .peak1_excess(peak_excess[1]), .peak1_data(peak_data[1]),
    .peak2_valid(lane2_valid), .peak2_antenna(lane2_antenna), .peak2_hit(peak_hit[2]), .peak2_window(peak_window[2]),
    .peak2_index(peak_index[2]), .peak2_set(peak_set[2]), .peak2_excess(peak_excess[2]), .peak2_data(peak_data[2]),
    .peak3_valid(odd_valid[1]), .peak3_antenna(odd_antenna[1]), .peak3_hit(peak_hit[3]), .peak3_window(peak_window[3]),
    .peak3_index(peak_index[3]), .peak3_set(peak_set[3]), .peak3_excess(peak_excess[3]), .peak3_data(peak_data[3]),
    .coef0_valid(coef_valid[0]), .coef0_antenna(coef_antenna[0]), .coef0_window(coef_window[0]),
    .coef0_index(coef_index[0]), .coef0_set(coef_set[0]), .coef0_data(coef_data[0]),
    .coef1_valid(coef_valid[1]), .coef1_antenna(coef_antenna[1]), .coef1_window(coef_window[1]),
    .coef1_index(coef_index[1]), .coef1_set(coef_set[1]), .coef1_data(coef_data[1]),
    .coef2_valid(coef_valid[2]), .coef2_antenna(coef_antenna[2]), .coef2_window(coef_window[2]),
    .coef2_index(coef_index[2]), .coef2_set(coef_set[2]), .coef2_data(coef_data[2]),
    .coef3_valid(coef_valid[3]), .coef3_antenna(coef_antenna[3]), .coef3_window(coef_window[3]),
    .coef3_index(coef_index[3]), .coef3_set(coef_set[3]), .coef3_data(coef_data[3]),
    .cfg_valid, .cfg_matrix, .cfg_address, .cfg_data, .cfg_window,
    .scan_en, .scan_in(8'd0), .scan_out()
  );

endmodule
