// Peak canceller of the lane's two antennas: arming, pulse generators, pulse tables and combiners.
module cfr_canceller
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        token,
  input  logic [WINDOW_TAG_WIDTH-1:0] token_window,
  input  logic [2:0]                  token_slot,
  input  logic                        delayed_strobe,    // three cycles after the token
  input  logic                        delayed_valid,
  input  logic [SET_WIDTH-1:0]        delayed_set,
  input  logic [INDEX_WIDTH-1:0]      delayed_index,
  input  logic [63:0]                 delayed_data,
  input  logic                        coef_valid,
  input  logic                        coef_antenna,
  input  logic [WINDOW_TAG_WIDTH-1:0] coef_window,
  input  logic [INDEX_WIDTH-1:0]      coef_index,
  input  logic [SET_WIDTH-1:0]        coef_set,
  input  logic [31:0]                 coef_data,
  input  logic                        pulse_write,
  input  logic [7:0]                  pulse_address,
  input  logic [31:0]                 pulse_data,
  input  logic [2:0]                  pulse_select,
  output logic                        out_slot,          // ten cycles after the token
  output logic                        out_valid,
  output logic [63:0]                 out_data
);

  logic                                  sample_strobe;
  logic [INDEX_WIDTH-1:0]                next_index;
  logic [7:1]                            slot_delay;
  logic [7:1]                            sample_delay;
  logic                                  held_clk;
  logic                                  late_clk;
  logic                                  out_clk;
  logic [SET_WIDTH-1:0]                  held_set;
  logic [63:0]                           held_data;
  logic [63:0]                           late_data;
  logic [1:0]                            arm;
  logic [1:0][31:0]                      arm_coefficient;
  logic [1:0][SET_WIDTH-1:0]             arm_set;
  logic [2:0]                            arm_select;
  logic [1:0][INDEX_WIDTH-1:0]           arm_offset;
  logic [1:0][PULSE_GENERATORS-1:0]      request;
  logic [1:0][PULSE_GENERATORS-1:0]      urgent;
  logic [1:0][PULSE_GENERATORS-1:0]      soon;
  logic [1:0][PULSE_GENERATORS-1:0][7:0] request_address;
  logic [1:0][PULSE_GENERATORS-1:0]      granted;
  logic [1:0][PULSE_GENERATORS-1:0]      returned;
  logic [1:0]                            return_parity;
  logic [1:0][31:0]                      read_data;
  logic signed [18:0]                    correction [2];
  logic [1:0][31:0]                      combined;

  // DELAYED SAMPLE
  // The generators step one cycle after the strobe. The I and Q parts then go through the
  // multipliers, the sums and the combiners one cycle apart and leave together seven cycles
  // after the strobe.
  assign sample_strobe = delayed_strobe & delayed_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= '0;
      slot_delay <= '0;
      sample_delay <= '0;
    end else begin
      if (sample_strobe) begin
        next_index <= delayed_index + 1'b1;
      end
      slot_delay <= {slot_delay[6:1], delayed_strobe};
      sample_delay <= {sample_delay[6:1], sample_strobe};
    end
  end

  cfr_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (sample_strobe),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_set <= delayed_set;
    held_data <= delayed_data;
  end

  // The next strobe can reload the held sample four cycles after this one, before the
  // combiners are done with it.
  cfr_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (sample_delay[4]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_data <= held_data;
  end

  // ARMING
  cfr_coef_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .token           (token),
    .token_window    (token_window),
    .token_slot      (token_slot),
    .next_index      (next_index),
    .pulse_select    (pulse_select),
    .coef_valid      (coef_valid),
    .coef_antenna    (coef_antenna),
    .coef_window     (coef_window),
    .coef_index      (coef_index),
    .coef_set        (coef_set),
    .coef_data       (coef_data),
    .arm             (arm),
    .arm_coefficient (arm_coefficient),
    .arm_set         (arm_set),
    .arm_select      (arm_select),
    .arm_offset      (arm_offset)
  );

  // ANTENNAS
  for (genvar a = 0; a < 2; a++) begin : antenna
    cfr_generator_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .arm             (arm[a]),
      .arm_coefficient (arm_coefficient[a]),
      .arm_set         (arm_set[a]),
      .arm_select      (arm_select),
      .arm_offset      (arm_offset[a]),
      .step            (sample_delay[1]),
      .sample_set      (held_set),
      .granted         (granted[a]),
      .returned        (returned[a]),
      .return_parity   (return_parity[a]),
      .read_data       (read_data[a]),
      .request         (request[a]),
      .urgent          (urgent[a]),
      .soon            (soon[a]),
      .request_address (request_address[a]),
      .correction      (correction[a])
    );

    cfr_pulse_table u_table (
      .clk             (clk),
      .reset           (reset),
      .token           (token),
      .step            (sample_delay[1]),
      .request         (request[a]),
      .urgent          (urgent[a]),
      .soon            (soon[a]),
      .request_address (request_address[a]),
      .pulse_write     (pulse_write),
      .pulse_address   (pulse_address),
      .pulse_data      (pulse_data),
      .granted         (granted[a]),
      .returned        (returned[a]),
      .return_parity   (return_parity[a]),
      .read_data       (read_data[a])
    );

    cfr_combiner u_combiner (
      .clk       (clk),
      .sample    (late_data[32*a +: 32]),
      .correction (correction[a]),
      .combined  (combined[a])
    );
  end

  // OUTPUT
  cfr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sample_delay[6]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= combined;
  end

  assign out_slot = slot_delay[7];
  assign out_valid = sample_delay[7];

  // CHECKS
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sample_strobe && delayed_index != next_index));
    end
  end
`endif

endmodule
