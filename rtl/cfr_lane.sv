// Lane partition: beamformer, delay line, peak path and canceller for antennas 2k and 2k+1.
module cfr_lane
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  lane_index,
  input  logic                        beam_in_token,
  input  logic                        beam_in_sample,
  input  logic                        beam_in_config,
  input  logic [SET_WIDTH-1:0]        beam_in_set,
  input  logic [INDEX_WIDTH-1:0]      beam_in_index,
  input  logic [1:0]                  beam_in_target,
  input  logic [1:0]                  beam_in_lane,
  input  logic                        beam_in_broadcast,
  input  logic [7:0]                  beam_in_address,
  input  logic [127:0]                beam_in_data,
  output logic                        beam_out_token,
  output logic                        beam_out_sample,
  output logic                        beam_out_config,
  output logic [SET_WIDTH-1:0]        beam_out_set,
  output logic [INDEX_WIDTH-1:0]      beam_out_index,
  output logic [1:0]                  beam_out_target,
  output logic [1:0]                  beam_out_lane,
  output logic                        beam_out_broadcast,
  output logic [7:0]                  beam_out_address,
  output logic [127:0]                beam_out_data,
  input  logic [63:0]                 ant_in_data,
  output logic                        ant_out_slot,
  output logic                        ant_out_valid,
  output logic [127:0]                ant_out_data,
  output logic                        peak_valid,
  output logic                        peak_antenna,
  output logic                        peak_hit,
  output logic [WINDOW_TAG_WIDTH-1:0] peak_window,
  output logic [INDEX_WIDTH-1:0]      peak_index,
  output logic [SET_WIDTH-1:0]        peak_set,
  output logic [15:0]                 peak_excess,
  output logic [31:0]                 peak_data,
  input  logic                        coef_valid,
  input  logic                        coef_antenna,
  input  logic [WINDOW_TAG_WIDTH-1:0] coef_window,
  input  logic [INDEX_WIDTH-1:0]      coef_index,
  input  logic [SET_WIDTH-1:0]        coef_set,
  input  logic [31:0]                 coef_data,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  localparam int SLOT_WIDTH = $clog2(WINDOW_SLOTS) + WINDOW_TAG_WIDTH;

  logic                        reset;
  logic [1:0]                  strap;
  logic                        in_clk;
  logic                        out_clk;
  logic                        pair_clk;
  logic [7:0]                  unused_scan;      // the chains are stitched after synthesis

  // PORT REGISTERS
  logic                        in_token;
  logic                        in_sample;
  logic                        in_config;
  logic [SET_WIDTH-1:0]        in_set;
  logic [INDEX_WIDTH-1:0]      in_index;
  logic [1:0]                  in_target;
  logic [1:0]                  in_lane;
  logic                        in_broadcast;
  logic [7:0]                  in_address;
  logic [127:0]                in_data;
  logic [SLOT_WIDTH-1:0]       in_slot;
  logic [63:0]                 chain_data;
  logic [63:0]                 chain_out;
  logic [63:0]                 own_pair;
  logic                        coef_in_valid;
  logic                        coef_in_antenna;
  logic [WINDOW_TAG_WIDTH-1:0] coef_in_window;
  logic [INDEX_WIDTH-1:0]      coef_in_index;
  logic [SET_WIDTH-1:0]        coef_in_set;
  logic [31:0]                 coef_in_data;

  // CONFIGURATION
  logic                        weight_write;
  logic                        pulse_write;
  logic [7:0]                  write_address;
  logic [47:0]                 write_data;
  logic [2:0]                  pulse_select;
  logic [1:0][15:0]            threshold;
  logic [1:0][31:0]            threshold_square;

  // SLOT RESULT
  logic                        result_strobe;
  logic                        result_sample;
  logic                        result_first;
  logic [SET_WIDTH-1:0]        result_set;
  logic [INDEX_WIDTH-1:0]      result_index;
  logic [63:0]                 result_pair;

  // DELAYED SLOT
  logic                        delayed_strobe;
  logic                        delayed_valid;
  logic [SET_WIDTH-1:0]        delayed_set;
  logic [INDEX_WIDTH-1:0]      delayed_index;
  logic [63:0]                 delayed_data;

  // PEAK RECORDS
  logic                        record_valid;
  logic                        record_antenna;
  logic                        record_hit;
  logic [WINDOW_TAG_WIDTH-1:0] record_window;
  logic [INDEX_WIDTH-1:0]      record_index;
  logic [SET_WIDTH-1:0]        record_set;
  logic [31:0]                 record_power;
  logic [15:0]                 record_threshold;
  logic [31:0]                 record_data;
  logic                        scaled_valid;
  logic                        scaled_hit;
  logic [15:0]                 scaled_excess;
  logic signed [15:0]          scaled_i;
  logic signed [15:0]          scaled_q;
  logic [17:0]                 scaled_tag;

  // CANCELLER OUTPUT
  logic                        cancel_slot;
  logic                        cancel_valid;
  logic [63:0]                 cancel_data;

  // RESET AND STRAP
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    strap <= lane_index;
  end

  assign scan_out = '0;
  assign unused_scan = scan_in;

  // BEAT BUS IN
  // The fields and the slot number are taken with the token at the pin and hold for the
  // whole slot, which the units read over four cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_token <= 1'b0;
      in_slot <= '1;
    end else begin
      in_token <= beam_in_token;
      in_slot <= in_slot + SLOT_WIDTH'(beam_in_token);
    end
  end

  cfr_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (beam_in_token),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  // The flags are reset, because the gate is open during reset and the lane before may
  // still send unknown flags then.
  always_ff @(posedge in_clk) begin
    if (reset) begin
      in_sample <= 1'b0;
      in_config <= 1'b0;
    end else begin
      in_sample <= beam_in_sample;
      in_config <= beam_in_config;
    end
  end

  always_ff @(posedge in_clk) begin
    in_set <= beam_in_set;
    in_index <= beam_in_index;
    in_target <= beam_in_target;
    in_lane <= beam_in_lane;
    in_broadcast <= beam_in_broadcast;
    in_address <= beam_in_address;
    in_data <= beam_in_data;
  end

  // BEAT BUS OUT
  always_ff @(posedge clk) begin
    if (reset) begin
      beam_out_token <= 1'b0;
    end else begin
      beam_out_token <= in_token;
    end
  end

  cfr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (in_token),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      beam_out_sample <= 1'b0;
      beam_out_config <= 1'b0;
    end else begin
      beam_out_sample <= in_sample;
      beam_out_config <= in_config;
    end
  end

  always_ff @(posedge out_clk) begin
    beam_out_set <= in_set;
    beam_out_index <= in_index;
    beam_out_target <= in_target;
    beam_out_lane <= in_lane;
    beam_out_broadcast <= in_broadcast;
    beam_out_address <= in_address;
    beam_out_data <= in_data;
  end

  // CONFIGURATION
  cfr_lane_config u_config (
    .clk              (clk),
    .reset            (reset),
    .lane_index       (strap),
    .token            (in_token),
    .write            (in_config),
    .target           (in_target),
    .lane             (in_lane),
    .broadcast        (in_broadcast),
    .address          (in_address),
    .data             (in_data[47:0]),
    .weight_write     (weight_write),
    .pulse_write      (pulse_write),
    .write_address    (write_address),
    .write_data       (write_data),
    .pulse_select     (pulse_select),
    .threshold        (threshold),
    .threshold_square (threshold_square)
  );

  // BEAMFORMER
  cfr_beamformer u_beamformer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .token          (in_token),
    .sample         (in_sample),
    .first          (in_slot[2:0] == '0),
    .set            (in_set),
    .index          (in_index),
    .beams          (in_data),
    .weight_write   (weight_write),
    .weight_address (write_address[6:0]),
    .weight_data    (write_data),
    .result_strobe  (result_strobe),
    .result_sample  (result_sample),
    .result_first   (result_first),
    .result_set     (result_set),
    .result_index   (result_index),
    .result_pair    (result_pair)
  );

  // DELAY LINE
  cfr_delay_line u_delay_line (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .token          (in_token),
    .sample         (in_sample),
    .set            (in_set),
    .slot           (in_slot),
    .write          (result_strobe),
    .write_data     (result_pair),
    .delayed_strobe (delayed_strobe),
    .delayed_valid  (delayed_valid),
    .delayed_set    (delayed_set),
    .delayed_index  (delayed_index),
    .delayed_data   (delayed_data)
  );

  // PEAK PATH
  cfr_peak_detector u_peak_detector (
    .clk              (clk),
    .reset            (reset),
    .strobe           (result_strobe),
    .sample           (result_sample),
    .first            (result_first),
    .set              (result_set),
    .index            (result_index),
    .pair             (result_pair),
    .threshold        (threshold),
    .threshold_square (threshold_square),
    .record_valid     (record_valid),
    .record_antenna   (record_antenna),
    .record_hit       (record_hit),
    .record_window    (record_window),
    .record_index     (record_index),
    .record_set       (record_set),
    .record_power     (record_power),
    .record_threshold (record_threshold),
    .record_data      (record_data)
  );

  cfr_peak_scaler u_peak_scaler (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (record_valid),
    .in_hit       (record_hit),
    .in_i         (record_data[15:0]),
    .in_q         (record_data[31:16]),
    .in_power     (record_power),
    .in_threshold (record_threshold),
    .in_tag       ({record_antenna, record_window, record_index, record_set}),
    .out_valid    (scaled_valid),
    .out_hit      (scaled_hit),
    .out_excess   (scaled_excess),
    .out_i        (scaled_i),
    .out_q        (scaled_q),
    .out_tag      (scaled_tag)
  );

  // PEAK PORT
  always_ff @(posedge clk) begin
    if (reset) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_hit <= scaled_hit;
    {peak_antenna, peak_window, peak_index, peak_set} <= scaled_tag;
    peak_excess <= scaled_excess;
    peak_data <= {scaled_q, scaled_i};
  end

  // COEFFICIENT PORT
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_in_valid <= 1'b0;
    end else begin
      coef_in_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    coef_in_antenna <= coef_antenna;
    coef_in_window <= coef_window;
    coef_in_index <= coef_index;
    coef_in_set <= coef_set;
    coef_in_data <= coef_data;
  end

  // CANCELLER
  cfr_canceller u_canceller (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .token          (in_token),
    .token_window   (in_slot[SLOT_WIDTH-1:SLOT_WIDTH-WINDOW_TAG_WIDTH]),
    .token_slot     (in_slot[2:0]),
    .delayed_strobe (delayed_strobe),
    .delayed_valid  (delayed_valid),
    .delayed_set    (delayed_set),
    .delayed_index  (delayed_index),
    .delayed_data   (delayed_data),
    .coef_valid     (coef_in_valid),
    .coef_antenna   (coef_in_antenna),
    .coef_window    (coef_in_window),
    .coef_index     (coef_in_index),
    .coef_set       (coef_in_set),
    .coef_data      (coef_in_data),
    .pulse_write    (pulse_write),
    .pulse_address  (write_address),
    .pulse_data     (write_data[31:0]),
    .pulse_select   (pulse_select),
    .out_slot       (cancel_slot),
    .out_valid      (cancel_valid),
    .out_data       (cancel_data)
  );

  // ANTENNA CHAIN
  always_ff @(posedge clk) begin
    if (reset) begin
      ant_out_slot <= 1'b0;
      ant_out_valid <= 1'b0;
    end else begin
      ant_out_slot <= cancel_slot;
      ant_out_valid <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_data <= ant_in_data;
    chain_out <= chain_data;
  end

  cfr_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (cancel_slot),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    own_pair <= cancel_data;
  end

  assign ant_out_data = {own_pair, chain_out};

endmodule
