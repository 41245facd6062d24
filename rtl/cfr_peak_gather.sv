// Gathers a window's eight peak records and picks the reference antenna.
module cfr_peak_gather
  import cfr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [3:0]                            peak_valid,
  input  logic [3:0]                            peak_antenna,
  input  logic [3:0]                            peak_hit,
  input  logic [WINDOW_TAG_WIDTH-1:0]           peak_window,        // lane 0's, the same in every lane
  input  logic [3:0][INDEX_WIDTH-1:0]           peak_index,
  input  logic [3:0][SET_WIDTH-1:0]             peak_set,
  input  logic [3:0][SAMPLE_WIDTH-1:0]          peak_excess,
  input  logic [3:0][2*SAMPLE_WIDTH-1:0]        peak_data,
  output logic                                  window_projection,  // complete, with a hit
  output logic                                  window_empty,       // complete, no hit
  output logic [WINDOW_TAG_WIDTH-1:0]           window_tag,
  output logic [INDEX_WIDTH-1:0]                window_index,
  output logic [SET_WIDTH-1:0]                  window_set,
  output logic [7:0][2*SAMPLE_WIDTH-1:0]        excess_vector
);

  logic [7:0]                         arriving;
  logic [7:0]                         collected;
  logic [7:0]                         received;
  logic                               window_full;
  logic [WINDOW_TAG_WIDTH-1:0]        record_window;
  logic [1:0]                         best_valid;
  logic [1:0][SAMPLE_WIDTH-1:0]       best_excess;
  logic [1:0][INDEX_WIDTH-1:0]        best_index;
  logic [1:0][SET_WIDTH-1:0]          best_set;
  logic [1:0]                         next_valid;
  logic [1:0][SAMPLE_WIDTH-1:0]       next_excess;
  logic [1:0][INDEX_WIDTH-1:0]        next_index;
  logic [1:0][SET_WIDTH-1:0]          next_set;
  logic                               first_group_wins;
  logic [7:0]                         stored_hit;
  logic [7:0][INDEX_WIDTH-1:0]        stored_index;
  logic [7:0][2*SAMPLE_WIDTH-1:0]     stored_data;

  // ARRIVALS
  // Antenna 2L + a of lane L.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      arriving[2*lane] = peak_valid[lane] & ~peak_antenna[lane];
      arriving[2*lane+1] = peak_valid[lane] & peak_antenna[lane];
    end
  end

  assign collected = received | arriving;
  assign window_full = &collected;

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= '0;
    end else begin
      received <= window_full ? '0 : collected;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid[0]) begin
      record_window <= peak_window;
    end
  end

  // RECORDS
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_record
    always_ff @(posedge clk) begin
      if (arriving[antenna]) begin
        stored_hit[antenna] <= peak_hit[antenna/2];
        stored_index[antenna] <= peak_index[antenna/2];
        stored_data[antenna] <= peak_data[antenna/2];
      end
    end
  end

  // GROUP BEST
  // Lanes 2g and 2g+1 deliver antennas 4g to 4g+3 in ascending order, one a
  // cycle, so a strictly larger excess is needed to replace the best and a tie
  // keeps the lower antenna.
  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam int EVEN = 2 * group;
    localparam int ODD = 2 * group + 1;

    logic                    record_valid;
    logic                    record_hit;
    logic [SAMPLE_WIDTH-1:0] record_excess;
    logic [INDEX_WIDTH-1:0]  record_index;
    logic [SET_WIDTH-1:0]    record_set;
    logic                    group_first;
    logic                    take;

    assign record_valid = peak_valid[EVEN] | peak_valid[ODD];
    assign record_hit = peak_valid[EVEN] ? peak_hit[EVEN] : peak_hit[ODD];
    assign record_excess = peak_valid[EVEN] ? peak_excess[EVEN] : peak_excess[ODD];
    assign record_index = peak_valid[EVEN] ? peak_index[EVEN] : peak_index[ODD];
    assign record_set = peak_valid[EVEN] ? peak_set[EVEN] : peak_set[ODD];
    assign group_first = peak_valid[EVEN] & ~peak_antenna[EVEN];
    assign take = record_valid & (group_first | (record_hit & (~best_valid[group] | (record_excess > best_excess[group]))));
    assign next_valid[group] = take ? record_hit : best_valid[group];
    assign next_excess[group] = take ? record_excess : best_excess[group];
    assign next_index[group] = take ? record_index : best_index[group];
    assign next_set[group] = take ? record_set : best_set[group];

    always_ff @(posedge clk) begin
      if (reset) begin
        best_valid[group] <= 1'b0;
      end else begin
        best_valid[group] <= next_valid[group];
      end
    end

    always_ff @(posedge clk) begin
      best_excess[group] <= next_excess[group];
      best_index[group] <= next_index[group];
      best_set[group] <= next_set[group];
    end

    // The two lanes of a group share one record path.
`ifdef CFR_CHECKS
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(peak_valid[EVEN] && peak_valid[ODD]));
      end
    end
`endif
  end

  // REFERENCE
  // The reference is taken from the groups' next best, so that it is ready in
  // the cycle after the last record.
  assign first_group_wins = next_valid[0] & (~next_valid[1] | (next_excess[0] >= next_excess[1]));

  always_ff @(posedge clk) begin
    if (reset) begin
      window_projection <= 1'b0;
      window_empty <= 1'b0;
    end else begin
      window_projection <= window_full & (next_valid[0] | next_valid[1]);
      window_empty <= window_full & ~next_valid[0] & ~next_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (window_full) begin
      window_tag <= record_window;
      window_index <= first_group_wins ? next_index[0] : next_index[1];
      window_set <= first_group_wins ? next_set[0] : next_set[1];
    end
  end

  // EXCESS VECTOR
  // Only antennas whose peak is at the reference instant take part.
  always_comb begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      excess_vector[antenna] = (stored_hit[antenna] && stored_index[antenna] == window_index) ? stored_data[antenna] : '0;
    end
  end

endmodule
