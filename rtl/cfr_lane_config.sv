// Lane writes from the beat bus: weight words, pulse-table words and the lane registers.
module cfr_lane_config
  import cfr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       lane_index,
  input  logic             token,
  input  logic             write,              // the slot carries a lane write
  input  logic [1:0]       target,
  input  logic [1:0]       lane,
  input  logic             broadcast,
  input  logic [7:0]       address,            // the fields hold for four cycles from the token
  input  logic [47:0]      data,
  output logic             weight_write,       // the cycle after the token
  output logic             pulse_write,
  output logic [7:0]       write_address,
  output logic [47:0]      write_data,
  output logic [2:0]       pulse_select,
  output logic [1:0][15:0] threshold,
  output logic [1:0][31:0] threshold_square
);

  localparam logic [31:0] SQUARE_RESET = 32'(THRESHOLD_RESET) * 32'(THRESHOLD_RESET);

  logic        take;
  logic        register_write;
  logic [7:0]  threshold_delay;
  logic        pending_antenna;
  logic [15:0] pending_threshold;
  logic [23:0] pending_high;
  logic [23:0] pending_low;

  // DECODE
  assign take = token & write & (broadcast | (lane == lane_index));
  assign register_write = take & (target == TARGET_REGISTER[1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_write <= 1'b0;
      pulse_write <= 1'b0;
      threshold_delay <= '0;
      pulse_select <= '0;
    end else begin
      weight_write <= take & (target == TARGET_WEIGHT[1:0]);
      pulse_write <= take & (target == TARGET_PULSE[1:0]);
      threshold_delay <= {threshold_delay[6:0],
                          register_write & ((address == REGISTER_THRESHOLD0) | (address == REGISTER_THRESHOLD1))};
      if (register_write & (address == REGISTER_PULSE_SELECT)) begin
        pulse_select <= data[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address;
    write_data <= data;
  end

  // THRESHOLDS
  // A threshold write takes effect nine cycles after its token, with its square. The detector
  // reads both twelve cycles after a slot's token, so it sees every write of the slots before
  // and none of the two slots after, which may still be in its pipeline.
  always_ff @(posedge clk) begin
    if (threshold_delay[3]) begin
      pending_antenna <= write_address[0];
      pending_threshold <= write_data[15:0];
      pending_high <= write_data[15:0] * write_data[15:8];
      pending_low <= write_data[15:0] * write_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= {2{THRESHOLD_RESET}};
      threshold_square <= {2{SQUARE_RESET}};
    end else if (threshold_delay[7]) begin
      threshold[pending_antenna] <= pending_threshold;
      threshold_square[pending_antenna] <= {pending_high, 8'd0} + 32'(pending_low);
    end
  end

endmodule
