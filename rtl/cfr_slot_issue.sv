// Slot tokens with their spacing, credits, counters and the slot register.
module cfr_slot_issue
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        early_reset,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [1:0]                  returned,          // credits back from the east column
  output logic                        issue,
  input  logic                        head_valid,
  input  logic                        head_config,
  input  logic [SET_WIDTH-1:0]        head_set,
  input  logic [127:0]                head_data,
  input  logic                        lane_write,
  input  logic                        matrix_write,
  input  logic [1:0]                  target,
  input  logic                        matrix,
  input  logic [1:0]                  lane,
  input  logic                        broadcast,
  input  logic [8:0]                  address,
  output logic                        slot_token,
  output logic                        slot_sample,
  output logic                        slot_config,
  output logic                        slot_matrix_write,
  output logic [SET_WIDTH-1:0]        slot_set,
  output logic [INDEX_WIDTH-1:0]      slot_index,
  output logic [WINDOW_TAG_WIDTH-1:0] slot_window,
  output logic [1:0]                  slot_target,
  output logic                        slot_matrix,
  output logic [1:0]                  slot_lane,
  output logic                        slot_broadcast,
  output logic [8:0]                  slot_address,
  output logic [127:0]                slot_data
);

  localparam int SINCE_WIDTH = $clog2(SLOT_CYCLES);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int SLOT_WIDTH = $clog2(WINDOW_SLOTS) + WINDOW_TAG_WIDTH;

  logic [SINCE_WIDTH-1:0]  since;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [SLOT_WIDTH-1:0]   slot_count;
  logic [INDEX_WIDTH-1:0]  sample_count;
  logic                    sample;
  logic                    slot_clk;

  // ISSUE
  assign issue = enable & (since == SINCE_WIDTH'(SLOT_CYCLES - 1)) & (credits != '0);
  assign sample = head_valid & !head_config;

  // SPACING AND CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      since <= SINCE_WIDTH'(SLOT_CYCLES - 1);
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      if (issue) begin
        since <= '0;
      end else if (since != SINCE_WIDTH'(SLOT_CYCLES - 1)) begin
        since <= since + SINCE_WIDTH'(1);
      end
      credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(returned);
    end
  end

  // SLOT AND SAMPLE COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      sample_count <= '0;
    end else if (issue) begin
      slot_count <= slot_count + SLOT_WIDTH'(1);
      sample_count <= sample_count + INDEX_WIDTH'(sample);
    end
  end

  // SLOT FLAGS
  // The flags clear at the edge that samples rst_n_west low, so no token leaves at that edge
  // even though the counters and the buffer reset one edge later.
  always_ff @(posedge clk) begin
    if (early_reset) begin
      slot_token <= 1'b0;
      slot_sample <= 1'b0;
      slot_config <= 1'b0;
      slot_matrix_write <= 1'b0;
    end else begin
      slot_token <= issue;
      slot_sample <= issue & sample;
      slot_config <= lane_write;
      slot_matrix_write <= matrix_write;
    end
  end

  // SLOT FIELDS
  cfr_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_set <= head_set;
    slot_index <= sample_count;
    slot_window <= slot_count[SLOT_WIDTH-1 -: WINDOW_TAG_WIDTH];
    slot_target <= target;
    slot_matrix <= matrix;
    slot_lane <= lane;
    slot_broadcast <= broadcast;
    slot_address <= address;
    slot_data <= head_data;
  end

  // CHECKS
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!early_reset && !reset) begin
      assert (credits <= CREDIT_WIDTH'(CREDITS));
    end
  end
`endif

endmodule
