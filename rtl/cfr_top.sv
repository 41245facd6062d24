// Top level of the crest-factor reduction block: front end, output merge and partitions.
module cfr_top
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [127:0] beam_data,
  input  logic [4:0]   beam_set,
  input  logic         beam_config,
  input  logic         beam_first,
  input  logic         beam_last,
  output logic         ant_valid,
  input  logic         ant_ready,
  output logic [255:0] ant_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic         early_reset;
  logic         reset;
  logic         enable_next;
  logic         enable;
  logic         enable_east;
  logic [3:0]   lane_rst_n;
  logic         projection_rst_n;

  // INPUT BUFFER HEAD
  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_set;
  logic         head_config;
  logic         head_first;
  logic         head_last;

  // PARSER DECISION
  logic         lane_write;
  logic         matrix_write;
  logic [1:0]   write_target;
  logic         write_matrix;
  logic [1:0]   write_lane;
  logic         write_broadcast;
  logic [8:0]   write_address;

  // SLOT REGISTER
  logic         issue;
  logic         slot_token;
  logic         slot_sample;
  logic         slot_config;
  logic         slot_matrix_write;
  logic [4:0]   slot_set;
  logic [7:0]   slot_index;
  logic [3:0]   slot_window;
  logic [1:0]   slot_target;
  logic         slot_matrix;
  logic [1:0]   slot_lane;
  logic         slot_broadcast;
  logic [8:0]   slot_address;
  logic [127:0] slot_data;

  // BEAT AND MATRIX-WRITE BUS
  logic         bus_token;
  logic         bus_sample;
  logic         bus_config;
  logic         bus_matrix_write;
  logic [4:0]   bus_set;
  logic [7:0]   bus_index;
  logic [3:0]   bus_window;
  logic [1:0]   bus_target;
  logic         bus_matrix;
  logic [1:0]   bus_lane;
  logic         bus_broadcast;
  logic [8:0]   bus_address;
  logic [127:0] bus_data;

  // CREDITS
  logic [1:0]   released;
  logic [1:0]   returned;

  // BEAT BUS BETWEEN LANES
  logic         lane0_beam_out_token;
  logic         lane0_beam_out_sample;
  logic         lane0_beam_out_config;
  logic [4:0]   lane0_beam_out_set;
  logic [7:0]   lane0_beam_out_index;
  logic [1:0]   lane0_beam_out_target;
  logic [1:0]   lane0_beam_out_lane;
  logic         lane0_beam_out_broadcast;
  logic [7:0]   lane0_beam_out_address;
  logic [127:0] lane0_beam_out_data;

  logic         lane2_beam_out_token;
  logic         lane2_beam_out_sample;
  logic         lane2_beam_out_config;
  logic [4:0]   lane2_beam_out_set;
  logic [7:0]   lane2_beam_out_index;
  logic [1:0]   lane2_beam_out_target;
  logic [1:0]   lane2_beam_out_lane;
  logic         lane2_beam_out_broadcast;
  logic [7:0]   lane2_beam_out_address;
  logic [127:0] lane2_beam_out_data;

  // ANTENNA CHAIN
  // Lanes 0 and 2 pass their tied ant_in_data on in the low half, which nothing reads.
  logic [63:0]  lane0_ant_pair;
  logic [63:0]  lane0_ant_unused;
  logic [63:0]  lane2_ant_pair;
  logic [63:0]  lane2_ant_unused;
  logic         lane1_ant_out_slot;
  logic         lane1_ant_out_valid;
  logic [127:0] lane1_ant_out_data;
  logic         lane3_ant_out_slot;
  logic         lane3_ant_out_valid;
  logic [127:0] lane3_ant_out_data;

  // PEAK BUS
  logic         peak0_valid;
  logic         peak0_antenna;
  logic         peak0_hit;
  logic [3:0]   peak0_window;
  logic [7:0]   peak0_index;
  logic [4:0]   peak0_set;
  logic [15:0]  peak0_excess;
  logic [31:0]  peak0_data;

  logic         peak1_valid;
  logic         peak1_antenna;
  logic         peak1_hit;
  logic [3:0]   peak1_window;
  logic [7:0]   peak1_index;
  logic [4:0]   peak1_set;
  logic [15:0]  peak1_excess;
  logic [31:0]  peak1_data;

  logic         peak2_valid;
  logic         peak2_antenna;
  logic         peak2_hit;
  logic [3:0]   peak2_window;
  logic [7:0]   peak2_index;
  logic [4:0]   peak2_set;
  logic [15:0]  peak2_excess;
  logic [31:0]  peak2_data;

  logic         peak3_valid;
  logic         peak3_antenna;
  logic         peak3_hit;
  logic [3:0]   peak3_window;
  logic [7:0]   peak3_index;
  logic [4:0]   peak3_set;
  logic [15:0]  peak3_excess;
  logic [31:0]  peak3_data;

  // COEFFICIENT BUS
  logic         coef0_valid;
  logic         coef0_antenna;
  logic [3:0]   coef0_window;
  logic [7:0]   coef0_index;
  logic [4:0]   coef0_set;
  logic [31:0]  coef0_data;

  logic         coef1_valid;
  logic         coef1_antenna;
  logic [3:0]   coef1_window;
  logic [7:0]   coef1_index;
  logic [4:0]   coef1_set;
  logic [31:0]  coef1_data;

  logic         coef2_valid;
  logic         coef2_antenna;
  logic [3:0]   coef2_window;
  logic [7:0]   coef2_index;
  logic [4:0]   coef2_set;
  logic [31:0]  coef2_data;

  logic         coef3_valid;
  logic         coef3_antenna;
  logic [3:0]   coef3_window;
  logic [7:0]   coef3_index;
  logic [4:0]   coef3_set;
  logic [31:0]  coef3_data;

  // SCAN CHAINS
  logic [7:0]   lane0_scan_out;
  logic [7:0]   lane1_scan_out;
  logic [7:0]   lane2_scan_out;
  logic [7:0]   lane3_scan_out;

  // RESET AND ENABLE
  cfr_reset_pipe u_reset_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_reset      (early_reset),
    .reset            (reset),
    .enable_next      (enable_next),
    .enable           (enable),
    .enable_east      (enable_east),
    .lane_rst_n       (lane_rst_n),
    .projection_rst_n (projection_rst_n)
  );

  // INPUT BUFFER
  cfr_input_buffer u_input_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_data   (beam_data),
    .beam_set    (beam_set),
    .beam_config (beam_config),
    .beam_first  (beam_first),
    .beam_last   (beam_last),
    .issue       (issue),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_set    (head_set),
    .head_config (head_config),
    .head_first  (head_first),
    .head_last   (head_last)
  );

  // PACKET PARSER
  cfr_packet_parser u_packet_parser (
    .clk              (clk),
    .reset            (reset),
    .issue            (issue),
    .head_valid       (head_valid),
    .head_config      (head_config),
    .head_first       (head_first),
    .head_last        (head_last),
    .header_target    (head_data[2:0]),
    .header_lane      (head_data[4:3]),
    .header_broadcast (head_data[5]),
    .header_address   (head_data[16:8]),
    .lane_write       (lane_write),
    .matrix_write     (matrix_write),
    .target           (write_target),
    .matrix           (write_matrix),
    .lane             (write_lane),
    .broadcast        (write_broadcast),
    .address          (write_address)
  );

  // SLOT TOKENS
  cfr_slot_issue u_slot_issue (
    .clk               (clk),
    .reset             (reset),
    .early_reset       (early_reset),
    .scan_en           (scan_en),
    .enable            (enable),
    .returned          (returned),
    .issue             (issue),
    .head_valid        (head_valid),
    .head_config       (head_config),
    .head_set          (head_set),
    .head_data         (head_data),
    .lane_write        (lane_write),
    .matrix_write      (matrix_write),
    .target            (write_target),
    .matrix            (write_matrix),
    .lane              (write_lane),
    .broadcast         (write_broadcast),
    .address           (write_address),
    .slot_token        (slot_token),
    .slot_sample       (slot_sample),
    .slot_config       (slot_config),
    .slot_matrix_write (slot_matrix_write),
    .slot_set          (slot_set),
    .slot_index        (slot_index),
    .slot_window       (slot_window),
    .slot_target       (slot_target),
    .slot_matrix       (slot_matrix),
    .slot_lane         (slot_lane),
    .slot_broadcast    (slot_broadcast),
    .slot_address      (slot_address),
    .slot_data         (slot_data)
  );

  // WEST STATION
  cfr_beat_station u_beat_station (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .in_token         (slot_token),
    .in_sample        (slot_sample),
    .in_config        (slot_config),
    .in_matrix_write  (slot_matrix_write),
    .in_set           (slot_set),
    .in_index         (slot_index),
    .in_window        (slot_window),
    .in_target        (slot_target),
    .in_matrix        (slot_matrix),
    .in_lane          (slot_lane),
    .in_broadcast     (slot_broadcast),
    .in_address       (slot_address),
    .in_data          (slot_data),
    .out_token        (bus_token),
    .out_sample       (bus_sample),
    .out_config       (bus_config),
    .out_matrix_write (bus_matrix_write),
    .out_set          (bus_set),
    .out_index        (bus_index),
    .out_window       (bus_window),
    .out_target       (bus_target),
    .out_matrix       (bus_matrix),
    .out_lane         (bus_lane),
    .out_broadcast    (bus_broadcast),
    .out_address      (bus_address),
    .out_data         (bus_data)
  );

  // LANES
  cfr_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_rst_n[0]),
    .lane_index         (2'd0),
    .beam_in_token      (bus_token),
    .beam_in_sample     (bus_sample),
    .beam_in_config     (bus_config),
    .beam_in_set        (bus_set),
    .beam_in_index      (bus_index),
    .beam_in_target     (bus_target),
    .beam_in_lane       (bus_lane),
    .beam_in_broadcast  (bus_broadcast),
    .beam_in_address    (bus_address[7:0]),
    .beam_in_data       (bus_data),
    .beam_out_token     (lane0_beam_out_token),
    .beam_out_sample    (lane0_beam_out_sample),
    .beam_out_config    (lane0_beam_out_config),
    .beam_out_set       (lane0_beam_out_set),
    .beam_out_index     (lane0_beam_out_index),
    .beam_out_target    (lane0_beam_out_target),
    .beam_out_lane      (lane0_beam_out_lane),
    .beam_out_broadcast (lane0_beam_out_broadcast),
    .beam_out_address   (lane0_beam_out_address),
    .beam_out_data      (lane0_beam_out_data),
    .ant_in_data        (64'd0),
    .ant_out_slot       (),
    .ant_out_valid      (),
    .ant_out_data       ({lane0_ant_pair, lane0_ant_unused}),
    .peak_valid         (peak0_valid),
    .peak_antenna       (peak0_antenna),
    .peak_hit           (peak0_hit),
    .peak_window        (peak0_window),
    .peak_index         (peak0_index),
    .peak_set           (peak0_set),
    .peak_excess        (peak0_excess),
    .peak_data          (peak0_data),
    .coef_valid         (coef0_valid),
    .coef_antenna       (coef0_antenna),
    .coef_window        (coef0_window),
    .coef_index         (coef0_index),
    .coef_set           (coef0_set),
    .coef_data          (coef0_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (lane0_scan_out)
  );

  cfr_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_rst_n[1]),
    .lane_index         (2'd1),
    .beam_in_token      (lane0_beam_out_token),
    .beam_in_sample     (lane0_beam_out_sample),
    .beam_in_config     (lane0_beam_out_config),
    .beam_in_set        (lane0_beam_out_set),
    .beam_in_index      (lane0_beam_out_index),
    .beam_in_target     (lane0_beam_out_target),
    .beam_in_lane       (lane0_beam_out_lane),
    .beam_in_broadcast  (lane0_beam_out_broadcast),
    .beam_in_address    (lane0_beam_out_address),
    .beam_in_data       (lane0_beam_out_data),
    .beam_out_token     (),
    .beam_out_sample    (),
    .beam_out_config    (),
    .beam_out_set       (),
    .beam_out_index     (),
    .beam_out_target    (),
    .beam_out_lane      (),
    .beam_out_broadcast (),
    .beam_out_address   (),
    .beam_out_data      (),
    .ant_in_data        (lane0_ant_pair),
    .ant_out_slot       (lane1_ant_out_slot),
    .ant_out_valid      (lane1_ant_out_valid),
    .ant_out_data       (lane1_ant_out_data),
    .peak_valid         (peak1_valid),
    .peak_antenna       (peak1_antenna),
    .peak_hit           (peak1_hit),
    .peak_window        (peak1_window),
    .peak_index         (peak1_index),
    .peak_set           (peak1_set),
    .peak_excess        (peak1_excess),
    .peak_data          (peak1_data),
    .coef_valid         (coef1_valid),
    .coef_antenna       (coef1_antenna),
    .coef_window        (coef1_window),
    .coef_index         (coef1_index),
    .coef_set           (coef1_set),
    .coef_data          (coef1_data),
    .scan_en            (scan_en),
    .scan_in            (lane0_scan_out),
    .scan_out           (lane1_scan_out)
  );

  cfr_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_rst_n[2]),
    .lane_index         (2'd2),
    .beam_in_token      (bus_token),
    .beam_in_sample     (bus_sample),
    .beam_in_config     (bus_config),
    .beam_in_set        (bus_set),
    .beam_in_index      (bus_index),
    .beam_in_target     (bus_target),
    .beam_in_lane       (bus_lane),
    .beam_in_broadcast  (bus_broadcast),
    .beam_in_address    (bus_address[7:0]),
    .beam_in_data       (bus_data),
    .beam_out_token     (lane2_beam_out_token),
    .beam_out_sample    (lane2_beam_out_sample),
    .beam_out_config    (lane2_beam_out_config),
    .beam_out_set       (lane2_beam_out_set),
    .beam_out_index     (lane2_beam_out_index),
    .beam_out_target    (lane2_beam_out_target),
    .beam_out_lane      (lane2_beam_out_lane),
    .beam_out_broadcast (lane2_beam_out_broadcast),
    .beam_out_address   (lane2_beam_out_address),
    .beam_out_data      (lane2_beam_out_data),
    .ant_in_data        (64'd0),
    .ant_out_slot       (),
    .ant_out_valid      (),
    .ant_out_data       ({lane2_ant_pair, lane2_ant_unused}),
    .peak_valid         (peak2_valid),
    .peak_antenna       (peak2_antenna),
    .peak_hit           (peak2_hit),
    .peak_window        (peak2_window),
    .peak_index         (peak2_index),
    .peak_set           (peak2_set),
    .peak_excess        (peak2_excess),
    .peak_data          (peak2_data),
    .coef_valid         (coef2_valid),
    .coef_antenna       (coef2_antenna),
    .coef_window        (coef2_window),
    .coef_index         (coef2_index),
    .coef_set           (coef2_set),
    .coef_data          (coef2_data),
    .scan_en            (scan_en),
    .scan_in            (lane1_scan_out),
    .scan_out           (lane2_scan_out)
  );

  cfr_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_rst_n[3]),
    .lane_index         (2'd3),
    .beam_in_token      (lane2_beam_out_token),
    .beam_in_sample     (lane2_beam_out_sample),
    .beam_in_config     (lane2_beam_out_config),
    .beam_in_set        (lane2_beam_out_set),
    .beam_in_index      (lane2_beam_out_index),
    .beam_in_target     (lane2_beam_out_target),
    .beam_in_lane       (lane2_beam_out_lane),
    .beam_in_broadcast  (lane2_beam_out_broadcast),
    .beam_in_address    (lane2_beam_out_address),
    .beam_in_data       (lane2_beam_out_data),
    .beam_out_token     (),
    .beam_out_sample    (),
    .beam_out_config    (),
    .beam_out_set       (),
    .beam_out_index     (),
    .beam_out_target    (),
    .beam_out_lane      (),
    .beam_out_broadcast (),
    .beam_out_address   (),
    .beam_out_data      (),
    .ant_in_data        (lane2_ant_pair),
    .ant_out_slot       (lane3_ant_out_slot),
    .ant_out_valid      (lane3_ant_out_valid),
    .ant_out_data       (lane3_ant_out_data),
    .peak_valid         (peak3_valid),
    .peak_antenna       (peak3_antenna),
    .peak_hit           (peak3_hit),
    .peak_window        (peak3_window),
    .peak_index         (peak3_index),
    .peak_set           (peak3_set),
    .peak_excess        (peak3_excess),
    .peak_data          (peak3_data),
    .coef_valid         (coef3_valid),
    .coef_antenna       (coef3_antenna),
    .coef_window        (coef3_window),
    .coef_index         (coef3_index),
    .coef_set           (coef3_set),
    .coef_data          (coef3_data),
    .scan_en            (scan_en),
    .scan_in            (lane2_scan_out),
    .scan_out           (lane3_scan_out)
  );

  // PROJECTION
  cfr_projection u_projection (
    .clk                (clk),
    .rst_n              (projection_rst_n),
    .peak0_valid        (peak0_valid),
    .peak0_antenna      (peak0_antenna),
    .peak0_hit          (peak0_hit),
    .peak0_window       (peak0_window),
    .peak0_index        (peak0_index),
    .peak0_set          (peak0_set),
    .peak0_excess       (peak0_excess),
    .peak0_data         (peak0_data),
    .peak1_valid        (peak1_valid),
    .peak1_antenna      (peak1_antenna),
    .peak1_hit          (peak1_hit),
    .peak1_window       (peak1_window),
    .peak1_index        (peak1_index),
    .peak1_set          (peak1_set),
    .peak1_excess       (peak1_excess),
    .peak1_data         (peak1_data),
    .peak2_valid        (peak2_valid),
    .peak2_antenna      (peak2_antenna),
    .peak2_hit          (peak2_hit),
    .peak2_window       (peak2_window),
    .peak2_index        (peak2_index),
    .peak2_set          (peak2_set),
    .peak2_excess       (peak2_excess),
    .peak2_data         (peak2_data),
    .peak3_valid        (peak3_valid),
    .peak3_antenna      (peak3_antenna),
    .peak3_hit          (peak3_hit),
    .peak3_window       (peak3_window),
    .peak3_index        (peak3_index),
    .peak3_set          (peak3_set),
    .peak3_excess       (peak3_excess),
    .peak3_data         (peak3_data),
    .coef0_valid        (coef0_valid),
    .coef0_antenna      (coef0_antenna),
    .coef0_window       (coef0_window),
    .coef0_index        (coef0_index),
    .coef0_set          (coef0_set),
    .coef0_data         (coef0_data),
    .coef1_valid        (coef1_valid),
    .coef1_antenna      (coef1_antenna),
    .coef1_window       (coef1_window),
    .coef1_index        (coef1_index),
    .coef1_set          (coef1_set),
    .coef1_data         (coef1_data),
    .coef2_valid        (coef2_valid),
    .coef2_antenna      (coef2_antenna),
    .coef2_window       (coef2_window),
    .coef2_index        (coef2_index),
    .coef2_set          (coef2_set),
    .coef2_data         (coef2_data),
    .coef3_valid        (coef3_valid),
    .coef3_antenna      (coef3_antenna),
    .coef3_window       (coef3_window),
    .coef3_index        (coef3_index),
    .coef3_set          (coef3_set),
    .coef3_data         (coef3_data),
    .cfg_valid          (bus_matrix_write),
    .cfg_matrix         (bus_matrix),
    .cfg_address        (bus_address),
    .cfg_data           (bus_data[63:0]),
    .cfg_window         (bus_window),
    .scan_en            (scan_en),
    .scan_in            (lane3_scan_out),
    .scan_out           (scan_out)
  );

  // OUTPUT MERGE
  cfr_output_merge u_output_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (enable_east),
    .chain_slot  (lane1_ant_out_slot),
    .chain_valid (lane1_ant_out_valid),
    .chain_low   (lane1_ant_out_data),
    .chain_high  (lane3_ant_out_data),
    .ant_ready   (ant_ready),
    .ant_valid   (ant_valid),
    .ant_data    (ant_data),
    .released    (released)
  );

  // CREDIT RETURN
  cfr_credit_return u_credit_return (
    .clk      (clk),
    .reset    (reset),
    .released (released),
    .returned (returned)
  );

  // CHECKS
  // Lanes 1 and 3 see the same tokens at the same time, so only lane 1 drives the merge.
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!early_reset && enable_east) begin
      assert (lane3_ant_out_slot == lane1_ant_out_slot && lane3_ant_out_valid == lane1_ant_out_valid);
    end
  end
`endif

endmodule
