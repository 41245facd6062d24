// Register station of the beat bus and the matrix-write bus in the west column.
module cfr_beat_station
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,              // opens the field gate only
  input  logic                        scan_en,
  input  logic                        in_token,
  input  logic                        in_sample,
  input  logic                        in_config,
  input  logic                        in_matrix_write,
  input  logic [SET_WIDTH-1:0]        in_set,
  input  logic [INDEX_WIDTH-1:0]      in_index,
  input  logic [WINDOW_TAG_WIDTH-1:0] in_window,
  input  logic [1:0]                  in_target,
  input  logic                        in_matrix,
  input  logic [1:0]                  in_lane,
  input  logic                        in_broadcast,
  input  logic [8:0]                  in_address,
  input  logic [127:0]                in_data,
  output logic                        out_token,
  output logic                        out_sample,
  output logic                        out_config,
  output logic                        out_matrix_write,
  output logic [SET_WIDTH-1:0]        out_set,
  output logic [INDEX_WIDTH-1:0]      out_index,
  output logic [WINDOW_TAG_WIDTH-1:0] out_window,
  output logic [1:0]                  out_target,
  output logic                        out_matrix,
  output logic [1:0]                  out_lane,
  output logic                        out_broadcast,
  output logic [8:0]                  out_address,
  output logic [127:0]                out_data
);

  logic field_clk;

  // FLAGS
  // No reset here. The slot register in front clears at the reset edge, and the token that
  // is still passing reaches the partitions just before their own reset removes it.
  always_ff @(posedge clk) begin
    out_token <= in_token;
    out_sample <= in_sample;
    out_config <= in_config;
    out_matrix_write <= in_matrix_write;
  end

  // FIELDS
  cfr_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (in_token),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    out_set <= in_set;
    out_index <= in_index;
    out_window <= in_window;
    out_target <= in_target;
    out_matrix <= in_matrix;
    out_lane <= in_lane;
    out_broadcast <= in_broadcast;
    out_address <= in_address;
    out_data <= in_data;
  end

endmodule
