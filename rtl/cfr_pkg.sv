// Constants shared by every level of the crest-factor reduction block.
package cfr_pkg;

  // SIZING
  localparam int PULSE_GENERATORS = 2;    // generators per antenna, 2 to 6, set from the first synthesis

  // SLOT TIMING
  localparam int SLOT_CYCLES = 4;
  localparam int WINDOW_SLOTS = 8;
  localparam int DELAY_SLOTS = 61;
  localparam int ARM_SLOTS = 28;          // window w is armed with token 8w+28
  localparam int LANE_CHAIN_CYCLES = 12;  // beam_in_token to ant_out_slot
  localparam int PORT_CYCLES = 2;         // beam_in to beam_out, ant_in to ant_out

  // FRONT END
  localparam int INPUT_DEPTH = 2;
  localparam int OUTPUT_DEPTH = 8;
  localparam int CREDITS = 8;
  localparam int ENABLE_CYCLES = 8;       // rst_n high to first beam_ready
  localparam int CREDIT_RETURN_CYCLES = 3;

  // WIDTHS
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 12;
  localparam int INDEX_WIDTH = 8;
  localparam int SET_WIDTH = 5;
  localparam int WINDOW_TAG_WIDTH = 4;
  localparam int PULSE_LENGTH = 64;
  localparam int PULSE_COUNT = 8;

  // CONFIGURATION TARGETS
  localparam logic [2:0] TARGET_WEIGHT = 3'd0;
  localparam logic [2:0] TARGET_PULSE = 3'd1;
  localparam logic [2:0] TARGET_REGISTER = 3'd2;
  localparam logic [2:0] TARGET_MATRIX_P = 3'd3;
  localparam logic [2:0] TARGET_MATRIX_W = 3'd4;

  // LANE REGISTERS
  localparam logic [7:0] REGISTER_THRESHOLD0 = 8'd0;
  localparam logic [7:0] REGISTER_THRESHOLD1 = 8'd1;
  localparam logic [7:0] REGISTER_PULSE_SELECT = 8'd2;
  localparam logic [15:0] THRESHOLD_RESET = 16'hffff;

endpackage
