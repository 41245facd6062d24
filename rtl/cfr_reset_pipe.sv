// Reset pipeline to the partitions and enable of the front end.
module cfr_reset_pipe
  import cfr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       early_reset,       // rst_n low as the west register took it at the last edge
  output logic       reset,             // early_reset one cycle later
  output logic       enable_next,       // enable as it will be in the next cycle
  output logic       enable,
  output logic       enable_east,       // copy of enable in the east column
  output logic [3:0] lane_rst_n,
  output logic       projection_rst_n
);

  // The partitions register rst_n once more at their port, so this tap lets them leave
  // reset in cycle r+8, one cycle before the front end is enabled. Even a one-cycle pulse on
  // rst_n holds them in reset for five cycles.
  localparam int PARTITION_STAGE = ENABLE_CYCLES - 4;

  logic                     rst_n_west;
  logic [ENABLE_CYCLES-2:0] stage;

  // WEST RESET REGISTER
  // rst_n arrives late at the west edge, so it feeds only this register and the output
  // merge's own copy in the east column. Every reset and count below runs one edge behind
  // the pin, and ENABLE_CYCLES counts from this register.
  always_ff @(posedge clk) begin
    rst_n_west <= rst_n;
  end

  // FRONT END RESETS
  // Only the enable and the output FIFO act at the edge that samples rst_n_west low, which is
  // what beam_ready and ant_valid show. The rest of the front end resets one edge later from
  // a register, because nothing issues or is accepted while the enable is low.
  assign early_reset = !rst_n_west;

  always_ff @(posedge clk) begin
    reset <= early_reset;
  end

  // ENABLE DELAY
  always_ff @(posedge clk) begin
    if (early_reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[ENABLE_CYCLES-3:0], 1'b1};
    end
  end

  assign enable_next = rst_n_west & stage[ENABLE_CYCLES-2];

  always_ff @(posedge clk) begin
    enable <= enable_next;
    enable_east <= enable_next;
  end

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{stage[PARTITION_STAGE]}};
    projection_rst_n <= stage[PARTITION_STAGE];
  end

endmodule
