// Bad input: the delay line with the lane's reset taken straight from rst_n, which may last one cycle.
module delay_context
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beam_in_token,
  input  logic                   sample,
  input  logic [SET_WIDTH-1:0]   set,
  input  logic [6:0]             slot,
  input  logic                   write,
  input  logic [63:0]            write_data,
  output logic                   delayed_strobe,
  output logic                   delayed_valid,
  output logic [SET_WIDTH-1:0]   delayed_set,
  output logic [INDEX_WIDTH-1:0] delayed_index,
  output logic [63:0]            delayed_data
);

  logic       early_reset;
  logic       front_reset;
  logic       enable_next;
  logic       enable;
  logic       enable_east;
  logic [3:0] lane_rst_n;
  logic       projection_rst_n;
  logic       reset;
  logic       token;

  cfr_reset_pipe u_reset_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_reset      (early_reset),
    .reset            (front_reset),
    .enable_next      (enable_next),
    .enable           (enable),
    .enable_east      (enable_east),
    .lane_rst_n       (lane_rst_n),
    .projection_rst_n (projection_rst_n)
  );

  // As in the lane's reset and port registers
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token <= 1'b0;
    end else begin
      token <= beam_in_token;
    end
  end

  cfr_delay_line u_delay_line (.*);

endmodule
