// Holds matrix writes until their window is projected and drives the four matrix SRAMs.
module cfr_matrix_queue
  import cfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          write_valid,
  input  logic                          write_matrix,    // 0 P, 1 W
  input  logic [8:0]                    write_address,   // {set, k, half}
  input  logic [63:0]                   write_data,
  input  logic [WINDOW_TAG_WIDTH-1:0]   write_window,
  input  logic                          window_finished,
  input  logic [WINDOW_TAG_WIDTH-1:0]   window_tag,
  output logic                          projection_blocked,
  input  logic                          read_p,
  input  logic                          read_w,
  input  logic [7:0]                    read_address,
  output logic [3:0]                    ram_enable,      // P0, P1, W0, W1
  output logic                          ram_write,
  output logic [7:0]                    ram_address,
  output logic [63:0]                   ram_data
);

  localparam int DEPTH = 24;
  localparam int WRITE_BITS = 1 + 9 + 64 + WINDOW_TAG_WIDTH;

  typedef struct packed {
    logic                        matrix;
    logic [8:0]                  address;
    logic [63:0]                 data;
    logic [WINDOW_TAG_WIDTH-1:0] window;
  } matrix_write_t;

  logic [DEPTH-1:0]                    head;            // one-hot
  logic [DEPTH-1:0]                    tail;            // one-hot
  logic [4:0]                          count;
  logic [WINDOW_TAG_WIDTH-1:0]         finished;
  logic                                release_write;
  matrix_write_t                       head_write;
  logic [WINDOW_TAG_WIDTH-1:0]         finished_distance;
  logic [WINDOW_TAG_WIDTH-1:0]         window_distance;
  logic                                head_finished;
  logic                                head_before_window;
  matrix_write_t                       entry_write [DEPTH];

  // ENTRIES
  // Each entry is loaded once, so it sits behind its own clock gate.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic          entry_clk;
    matrix_write_t stored;

    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & tail[entry]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_matrix, write_address, write_data, write_window};
    end

    assign entry_write[entry] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (release_write) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count + 5'(write_valid) - 5'(release_write);
    end
  end

`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_valid && count == 5'(DEPTH)));
    end
  end
`endif

  // RELEASE
  // Window tags wrap at 16, so order is judged on the distance between tags.
  // Window -1 counts as finished after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      finished <= '1;
    end else if (window_finished) begin
      finished <= window_tag;
    end
  end

  always_comb begin
    head_write = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_write |= entry_write[entry] & {WRITE_BITS{head[entry]}};
    end
  end

  assign finished_distance = finished - head_write.window;
  assign window_distance = window_tag - head_write.window;
  assign head_finished = finished_distance <= 4'd7;
  assign head_before_window = (window_distance != 4'd0) && (window_distance <= 4'd8);

  // The head is the oldest write, so it alone decides both questions.
  assign release_write = (count != 5'd0) && head_finished && !read_p && !read_w;
  assign projection_blocked = (count != 5'd0) && head_before_window;

  // SRAM REQUESTS
  assign ram_enable[0] = read_p | (release_write & ~head_write.matrix & ~head_write.address[0]);
  assign ram_enable[1] = read_p | (release_write & ~head_write.matrix & head_write.address[0]);
  assign ram_enable[2] = read_w | (release_write & head_write.matrix & ~head_write.address[0]);
  assign ram_enable[3] = read_w | (release_write & head_write.matrix & head_write.address[0]);
  assign ram_write = release_write;
  assign ram_address = release_write ? head_write.address[8:1] : read_address;
  assign ram_data = head_write.data;

endmodule
