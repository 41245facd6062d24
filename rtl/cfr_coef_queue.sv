// Coefficient queue of four windows and the arming of window w with token 8w+28.
module cfr_coef_queue
  import cfr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              token,
  input  logic [WINDOW_TAG_WIDTH-1:0]       token_window,
  input  logic [2:0]                        token_slot,
  input  logic [INDEX_WIDTH-1:0]            next_index,        // index of the next valid delayed sample
  input  logic [2:0]                        pulse_select,
  input  logic                              coef_valid,
  input  logic                              coef_antenna,
  input  logic [WINDOW_TAG_WIDTH-1:0]       coef_window,
  input  logic [INDEX_WIDTH-1:0]            coef_index,
  input  logic [SET_WIDTH-1:0]              coef_set,
  input  logic [31:0]                       coef_data,
  output logic [1:0]                        arm,               // the cycle after the token
  output logic [1:0][31:0]                  arm_coefficient,
  output logic [1:0][SET_WIDTH-1:0]         arm_set,
  output logic [2:0]                        arm_select,
  output logic [1:0][INDEX_WIDTH-1:0]       arm_offset
);

  localparam int ENTRIES = 8;                                   // four windows of two antennas
  localparam logic [2:0] ARM_SLOT = 3'(ARM_SLOTS % WINDOW_SLOTS);
  localparam logic [WINDOW_TAG_WIDTH-1:0] ARM_WINDOWS = WINDOW_TAG_WIDTH'(ARM_SLOTS / WINDOW_SLOTS);
  localparam logic [INDEX_WIDTH-1:0] PULSE_HALF = INDEX_WIDTH'(PULSE_LENGTH / 2);

  logic [ENTRIES-1:0]                       entry_valid;
  logic [ENTRIES-1:0][WINDOW_TAG_WIDTH-1:0] entry_window;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]      entry_index;
  logic [ENTRIES-1:0][SET_WIDTH-1:0]        entry_set;
  logic [ENTRIES-1:0][31:0]                 entry_data;
  logic                                     upcoming;          // the next token arms
  logic [WINDOW_TAG_WIDTH-1:0]              arm_window;
  logic                                     arming;
  logic [1:0][2:0]                          position;
  logic [1:0]                               found;
  logic [ENTRIES-1:0][WINDOW_TAG_WIDTH-1:0] age;
  logic [ENTRIES-1:0]                       retire;
  logic [2:0]                               write_position;
  logic [ENTRIES-1:0]                       written;

  // ARMING
  // Entry {window[1:0], antenna} holds a coefficient. With the arming token the entries of
  // window w are armed and those of older windows are dropped. Slots come in order, so the
  // token before the arming one sets up the window and the arming cycle works from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      upcoming <= 1'b0;
    end else if (token) begin
      upcoming <= token_slot == ARM_SLOT - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      arm_window <= token_window - ARM_WINDOWS;
    end
  end

  assign arming = token & upcoming;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      position[a] = {arm_window[1:0], 1'(a)};
      found[a] = entry_valid[position[a]] & (entry_window[position[a]] == arm_window);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      age[e] = entry_window[e] - arm_window;
      retire[e] = arming & ((age[e] == '0) | age[e][WINDOW_TAG_WIDTH-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (arming) begin
      arm_select <= pulse_select;
      for (int a = 0; a < 2; a++) begin
        arm_coefficient[a] <= entry_data[position[a]];
        arm_set[a] <= entry_set[position[a]];
        arm_offset[a] <= next_index - entry_index[position[a]] + PULSE_HALF;
      end
    end
  end

  // QUEUE
  assign write_position = {coef_window[1:0], coef_antenna};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = coef_valid & (write_position == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      arm <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire) | written;
      arm <= found & {2{arming}};
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic                        entry_clk;
    logic [WINDOW_TAG_WIDTH-1:0] window;
    logic [INDEX_WIDTH-1:0]      index;
    logic [SET_WIDTH-1:0]        set;
    logic [31:0]                 data;

    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (written[e]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window <= coef_window;
      index <= coef_index;
      set <= coef_set;
      data <= coef_data;
    end

    assign entry_window[e] = window;
    assign entry_index[e] = index;
    assign entry_set[e] = set;
    assign entry_data[e] = data;
  end

  // CHECKS
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(coef_valid && entry_valid[write_position] && !retire[write_position]));
    end
  end
`endif

endmodule
