// Peak detector of the lane's antenna pair: power, threshold, local maximum and the peak of each window.
module cfr_peak_detector
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        strobe,            // the slot result holds for four cycles from here
  input  logic                        sample,
  input  logic                        first,             // first slot of a window
  input  logic [SET_WIDTH-1:0]        set,
  input  logic [INDEX_WIDTH-1:0]      index,
  input  logic [63:0]                 pair,
  input  logic [1:0][15:0]            threshold,         // registers that match the slot from strobe to strobe + 2
  input  logic [1:0][31:0]            threshold_square,
  output logic                        record_valid,      // antenna 2k, then 2k+1 in the next cycle
  output logic                        record_antenna,
  output logic                        record_hit,
  output logic [WINDOW_TAG_WIDTH-1:0] record_window,
  output logic [INDEX_WIDTH-1:0]      record_index,
  output logic [SET_WIDTH-1:0]        record_set,
  output logic [31:0]                 record_power,
  output logic [15:0]                 record_threshold,
  output logic [31:0]                 record_data        // I [15:0], Q [31:16]
);

  logic                        power_strobe;
  logic                        decide;
  logic                        started;
  logic                        closing;
  logic                        second_record;
  logic [WINDOW_TAG_WIDTH-1:0] window_count;
  logic                        previous_first;
  logic [INDEX_WIDTH-1:0]      previous_index;
  logic [SET_WIDTH-1:0]        previous_set;
  logic [1:0]                  previous_candidate;   // over threshold, not below its neighbour before, beats the best
  logic [1:0][31:0]            previous_power;
  logic [1:0][31:0]            previous_data;
  logic [1:0][15:0]            previous_threshold;
  logic [1:0]                  take;
  logic [1:0]                  best_valid;
  logic [1:0][INDEX_WIDTH-1:0] best_index;
  logic [1:0][SET_WIDTH-1:0]   best_set;
  logic [1:0][31:0]            best_power;
  logic [1:0][31:0]            best_data;
  logic [1:0][15:0]            best_threshold;

  // SLOT TIMING
  // The decision runs two cycles after the strobe, when the slot's power is ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      power_strobe <= 1'b0;
      decide <= 1'b0;
      started <= 1'b0;
      record_valid <= 1'b0;
      second_record <= 1'b0;
      window_count <= '0;
    end else begin
      power_strobe <= strobe;
      decide <= power_strobe;
      started <= started | decide;
      record_valid <= closing | (record_valid & !second_record);
      second_record <= record_valid & !second_record;
      window_count <= window_count + WINDOW_TAG_WIDTH'(second_record);
    end
  end

  // Token 8w + 8 closes window w, once slot 8w + 7 is decided.
  assign closing = decide & first & started;

  // SLOT BEFORE
  always_ff @(posedge clk) begin
    if (decide) begin
      previous_first <= first;
      previous_index <= index;
      previous_set <= set;
    end
  end

  // POWER AND DECISION
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [23:0] square_i_high;
    logic signed [24:0] square_i_low;
    logic signed [23:0] square_q_high;
    logic signed [24:0] square_q_low;
    logic signed [24:0] part_high;
    logic signed [25:0] part_low;
    logic        [31:0] power_sum;
    logic        [31:0] power;
    logic               falling;
    logic               over_threshold;
    logic               beats_best;

    assign x_i = pair[32 * antenna +: 16];
    assign x_q = pair[32 * antenna + 16 +: 16];

    // Each square is taken in two stages, as x * x[15:8] and x * x[7:0].
    assign square_i_high = x_i * $signed(x_i[15:8]);
    assign square_i_low = x_i * $signed({1'b0, x_i[7:0]});
    assign square_q_high = x_q * $signed(x_q[15:8]);
    assign square_q_low = x_q * $signed({1'b0, x_q[7:0]});

    always_ff @(posedge clk) begin
      part_high <= 25'(square_i_high) + 25'(square_q_high);
      part_low <= 26'(square_i_low) + 26'(square_q_low);
    end

    assign power_sum = (32'(part_high) << 8) + 32'(part_low);

    // A slot without a sample has no power.
    always_ff @(posedge clk) begin
      if (power_strobe) begin
        power <= sample ? power_sum : '0;
      end
    end

    // Slot s - 1 is a candidate once slot s is below it. It beats the window's best
    // compared at its own decision, because its neighbour s - 2 was no candidate when it won.
    // The power before slot 0 is left stale, because slot 0 always meets the reset thresholds
    // and can never be a candidate.
    assign falling = previous_power[antenna] > power;
    assign over_threshold = power > threshold_square[antenna];
    assign beats_best = first | previous_first | !best_valid[antenna] | (power > best_power[antenna]);
    assign take[antenna] = previous_candidate[antenna] & falling;

    always_ff @(posedge clk) begin
      if (reset) begin
        previous_candidate[antenna] <= 1'b0;
        best_valid[antenna] <= 1'b0;
      end else if (decide) begin
        previous_candidate[antenna] <= over_threshold & !falling & beats_best;
        best_valid[antenna] <= take[antenna] | (best_valid[antenna] & !previous_first);
      end
    end

    always_ff @(posedge clk) begin
      if (decide) begin
        previous_power[antenna] <= power;
        previous_data[antenna] <= pair[32 * antenna +: 32];
        previous_threshold[antenna] <= threshold[antenna];
      end
    end

    always_ff @(posedge clk) begin
      if (decide & take[antenna]) begin
        best_index[antenna] <= previous_index;
        best_set[antenna] <= previous_set;
        best_power[antenna] <= previous_power[antenna];
        best_data[antenna] <= previous_data[antenna];
        best_threshold[antenna] <= previous_threshold[antenna];
      end
    end
  end

  // RECORDS
  // The window's best holds for three cycles after closing, until slot 8w + 8 is decided.
  assign record_antenna = second_record;
  assign record_hit = best_valid[second_record];
  assign record_window = window_count;
  assign record_index = best_index[second_record] & {INDEX_WIDTH{record_hit}};
  assign record_set = best_set[second_record] & {SET_WIDTH{record_hit}};
  assign record_power = best_power[second_record];
  assign record_threshold = best_threshold[second_record];
  assign record_data = best_data[second_record];

endmodule
