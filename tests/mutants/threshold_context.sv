// Lane registers and the peak detector, joined as in the lane.
module threshold_context
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  lane_index,
  input  logic                        token,
  input  logic                        write,
  input  logic [1:0]                  target,
  input  logic [1:0]                  lane,
  input  logic                        broadcast,
  input  logic [7:0]                  address,
  input  logic [47:0]                 data,
  input  logic                        strobe,
  input  logic                        sample,
  input  logic                        first,
  input  logic [SET_WIDTH-1:0]        set,
  input  logic [INDEX_WIDTH-1:0]      index,
  input  logic [63:0]                 pair,
  output logic                        weight_write,
  output logic                        pulse_write,
  output logic [7:0]                  write_address,
  output logic [47:0]                 write_data,
  output logic [2:0]                  pulse_select,
  output logic                        record_valid,
  output logic                        record_antenna,
  output logic                        record_hit,
  output logic [WINDOW_TAG_WIDTH-1:0] record_window,
  output logic [INDEX_WIDTH-1:0]      record_index,
  output logic [SET_WIDTH-1:0]        record_set,
  output logic [31:0]                 record_power,
  output logic [15:0]                 record_threshold,
  output logic [31:0]                 record_data
);

  logic             reset;
  logic [1:0][15:0] threshold;
  logic [1:0][31:0] threshold_square;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  cfr_lane_config u_config (.*);
  cfr_peak_detector u_peak_detector (.*);

endmodule
