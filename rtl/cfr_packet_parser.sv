// Parser of configuration packets into lane writes and matrix writes.
module cfr_packet_parser
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        issue,
  input  logic        head_valid,
  input  logic        head_config,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [2:0]  header_target,
  input  logic [1:0]  header_lane,
  input  logic        header_broadcast,
  input  logic [8:0]  header_address,
  output logic        lane_write,
  output logic        matrix_write,
  output logic [1:0]  target,             // lane write target
  output logic        matrix,             // 0 for P, 1 for W
  output logic [1:0]  lane,
  output logic        broadcast,
  output logic [8:0]  address
);

  logic       word;
  logic       header;
  logic       data_word;
  logic       open;
  logic [2:0] packet_target;

  // DECODE
  assign word = issue & head_valid & head_config;
  assign header = word & head_first;
  assign data_word = word & !head_first & open;

  // Only headers of targets 0 to 4 open a packet, so an open packet's target is never above
  // 4 and bit 2 alone marks matrix W.
  assign matrix_write = data_word & (packet_target >= TARGET_MATRIX_P);
  assign lane_write = data_word & !matrix_write;
  assign target = packet_target[1:0];
  assign matrix = packet_target[2];

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (header) begin
      open <= (header_target <= TARGET_MATRIX_W) & !head_last;
    end else if (data_word & head_last) begin
      open <= 1'b0;
    end
  end

  // The fields are read only while a packet is open, and a header always loads them.
  always_ff @(posedge clk) begin
    if (header) begin
      packet_target <= header_target;
      lane <= header_lane;
      broadcast <= header_broadcast;
      address <= header_address;
    end else if (data_word) begin
      address <= address + 9'd1;
    end
  end

endmodule
