// East column: chain beats of lanes 1 and 3, output FIFO and credit release.
module cfr_output_merge
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,             // west column's reset, opens the gates only
  input  logic         scan_en,
  input  logic         enable,
  input  logic         chain_slot,        // lane 1, the same as lane 3
  input  logic         chain_valid,
  input  logic [127:0] chain_low,         // lane 1, antennas 0 to 3
  input  logic [127:0] chain_high,        // lane 3, antennas 4 to 7
  input  logic         ant_ready,
  output logic         ant_valid,
  output logic [255:0] ant_data,
  output logic [1:0]   released
);

  // The head sits in the ant_data register and the rest of the FIFO in a ring behind it.
  localparam int RING_DEPTH = OUTPUT_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING_DEPTH);
  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  logic                     rst_n_east;
  logic                     early_reset;
  logic                     east_slot;
  logic                     east_valid;
  logic [255:0]             east_data;
  logic                     east_clk;
  logic                     push;
  logic                     pop;
  logic                     empty_slot;
  logic                     head_free;
  logic                     ring_push;
  logic                     ring_pop;
  logic                     ring_valid;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic [255:0]             ring [RING_DEPTH];
  logic [RING_DEPTH-1:0]    ring_clk;
  logic                     head_clk;

  // EAST RESET REGISTER
  // The east column's own copy of the west reset register, so that rst_n crosses the die into
  // one D pin only. Both take the pin at the same edge, so the FIFO resets with the front end.
  always_ff @(posedge clk) begin
    rst_n_east <= rst_n;
  end

  assign early_reset = !rst_n_east;

  // EAST REGISTER
  // Beats that reach it while the front end is disabled come from before a reset and are
  // ignored below, so the flags need no reset.
  always_ff @(posedge clk) begin
    east_slot <= chain_slot;
    east_valid <= chain_valid;
  end

  cfr_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (chain_slot & chain_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= {chain_high, chain_low};
  end

  assign push = enable & east_slot & east_valid;
  assign empty_slot = enable & east_slot & !east_valid;

  // FIFO CONTROL
  assign pop = ant_valid & ant_ready;
  assign head_free = !ant_valid | ant_ready;
  assign ring_valid = ring_count != '0;
  assign ring_pop = head_free & ring_valid;
  assign ring_push = push & !(head_free & !ring_valid);

  always_ff @(posedge clk) begin
    if (early_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      ant_valid <= 1'b0;
    end else begin
      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(RING_DEPTH - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(RING_DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      ring_count <= ring_count + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(ring_pop);
      if (head_free) begin
        ant_valid <= ring_valid | push;
      end
    end
  end

  // RING
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    logic [255:0] value;

    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_push && write_pointer == POINTER_WIDTH'(i)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[i])
    );

    always_ff @(posedge ring_clk[i]) begin
      value <= east_data;
    end

    assign ring[i] = value;
  end

  // HEAD
  // ant_ready arrives late, so it only opens the gate and the data come from registers.
  cfr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    ant_data <= ring_valid ? ring[read_pointer] : east_data;
  end

  // CREDIT RELEASE
  assign released = {empty_slot & pop, empty_slot ^ pop};

  // CHECKS
  // The credits bound the beats in flight, so a push never meets a full FIFO.
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!early_reset && ring_push) begin
      assert (ring_count != COUNT_WIDTH'(RING_DEPTH));
    end
  end
`endif

endmodule
