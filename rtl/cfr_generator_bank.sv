// The pulse generators of one antenna, their allocation and the sum of their products.
module cfr_generator_bank
  import cfr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             arm,
  input  logic [31:0]                      arm_coefficient,
  input  logic [4:0]                       arm_set,
  input  logic [2:0]                       arm_select,
  input  logic [7:0]                       arm_offset,
  input  logic                             step,
  input  logic [4:0]                       sample_set,
  input  logic [PULSE_GENERATORS-1:0]      granted,
  input  logic [PULSE_GENERATORS-1:0]      returned,
  input  logic                             return_parity,
  input  logic [31:0]                      read_data,
  output logic [PULSE_GENERATORS-1:0]      request,
  output logic [PULSE_GENERATORS-1:0]      urgent,
  output logic [PULSE_GENERATORS-1:0]      soon,
  output logic [PULSE_GENERATORS-1:0][7:0] request_address,
  output logic signed [18:0]               correction      // (16384 - S) >> 15, I then Q
);

  localparam logic signed [33:0] ROUNDING = 34'sd16384;

  logic [PULSE_GENERATORS-1:0]             active;
  logic [PULSE_GENERATORS-1:0]             pending;
  logic [PULSE_GENERATORS-1:0][7:0]        active_offset;
  logic [PULSE_GENERATORS-1:0]             free;
  logic [PULSE_GENERATORS-1:0]             behind;
  logic [PULSE_GENERATORS-1:0]             eligible;
  logic [PULSE_GENERATORS-1:0]             take;
  logic [PULSE_GENERATORS-1:0][7:0]        distance;
  logic signed [23:0]                      product_high [PULSE_GENERATORS];
  logic signed [23:0]                      product_low [PULSE_GENERATORS];
  logic signed [33:0]                      sum;

  // ALLOCATION
  // A generator without an active pulse comes first. Otherwise the new pulse waits as pending
  // behind an active one that ends before it starts, that is n_new - n_active in 64 to 127,
  // which equals the difference of their offsets.
  always_comb begin
    for (int g = 0; g < PULSE_GENERATORS; g++) begin
      distance[g] = active_offset[g] - arm_offset;
      behind[g] = ~pending[g] & (distance[g][7:6] == 2'b01);
    end
  end

  assign free = ~active;
  assign eligible = (|free) ? free : behind;
  assign take = (eligible & (~eligible + 1'b1)) & {PULSE_GENERATORS{arm}};

  // GENERATORS
  for (genvar g = 0; g < PULSE_GENERATORS; g++) begin : generator
    cfr_pulse_generator u_generator (
      .clk             (clk),
      .reset           (reset),
      .arm             (take[g]),
      .arm_coefficient (arm_coefficient),
      .arm_set         (arm_set),
      .arm_select      (arm_select),
      .arm_offset      (arm_offset),
      .step            (step),
      .sample_set      (sample_set),
      .granted         (granted[g]),
      .returned        (returned[g]),
      .return_parity   (return_parity),
      .read_data       (read_data),
      .request         (request[g]),
      .urgent          (urgent[g]),
      .soon            (soon[g]),
      .request_address (request_address[g]),
      .active          (active[g]),
      .pending         (pending[g]),
      .active_offset   (active_offset[g]),
      .product_high    (product_high[g]),
      .product_low     (product_low[g])
    );
  end

  // SUM
  // The partial products of every generator are added in one stage, which is also the
  // second stage of the generators' multipliers.
  always_comb begin
    sum = ROUNDING;
    for (int g = 0; g < PULSE_GENERATORS; g++) begin
      sum = sum - (34'(product_high[g]) <<< 8) - 34'(product_low[g]);
    end
  end

  always_ff @(posedge clk) begin
    correction <= sum[33:15];
  end

endmodule
