// One pulse generator reset while its pulse plays, whose products must stay zero from then on.
module generator_reset_tb;

  localparam logic [31:0] COEFFICIENT = {16'sd9000, -16'sd12345};   // Q, I
  localparam logic [4:0]  SET = 5'd5;
  localparam logic [2:0]  SELECT = 3'd3;
  localparam int          STEPS_BEFORE = 6;
  localparam int          STEPS_AFTER = 12;
  localparam int          RESET_CYCLES = 6;
  localparam int          CLEAR_CYCLES = 3;    // products in flight when the reset starts

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic               reset = 1'b1;
  logic               arm = 1'b0;
  logic               step = 1'b0;
  logic               granted;
  logic               returned;
  logic               return_parity;
  logic [31:0]        read_data;
  logic               request;
  logic               urgent;
  logic               soon;
  logic [7:0]         request_address;
  logic               active;
  logic               pending;
  logic [7:0]         active_offset;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;

  cfr_pulse_generator dut (
    .clk             (clk),
    .reset           (reset),
    .arm             (arm),
    .arm_coefficient (COEFFICIENT),
    .arm_set         (SET),
    .arm_select      (SELECT),
    .arm_offset      (8'd0),
    .step            (step),
    .sample_set      (SET),
    .granted         (granted),
    .returned        (returned),
    .return_parity   (return_parity),
    .read_data       (read_data),
    .request         (request),
    .urgent          (urgent),
    .soon            (soon),
    .request_address (request_address),
    .active          (active),
    .pending         (pending),
    .active_offset   (active_offset),
    .product_high    (product_high),
    .product_low     (product_low)
  );

  // PULSE TABLE
  // Every request is granted at once and its word returns three cycles later, as the
  // table's arbiter does for a lone generator.
  logic [2:0]       in_flight;
  logic [2:0][7:0]  flight_address;

  function automatic logic [31:0] table_word(input logic [7:0] address);
    return {8'h5a ^ address, 8'h3c + address, 8'hc3 - address, 8'h11 + 8'(address * 7)};
  endfunction

  always_ff @(posedge clk) begin
    in_flight <= reset ? 3'b000 : {in_flight[1:0], request};
    flight_address <= {flight_address[1:0], request_address};
  end

  assign granted = in_flight[0];
  assign returned = in_flight[2];
  assign return_parity = flight_address[2][0];
  assign read_data = table_word(flight_address[2]);

  // EXPECTED PRODUCTS
  // A step with a hit gives the I products three cycles later and the Q products four
  // cycles later. Every other cycle must show zero.
  int                 cycle = 0;
  int                 failures = 0;
  int                 checked = 0;
  int                 nonzero = 0;
  int                 check_from = 1 << 30;    // the coefficient is unknown until the first step
  logic signed [15:0] want_coefficient [int];
  logic [15:0]        want_sample [int];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("generator reset: FAIL, cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_products(input int offset);
    logic [31:0] word;
    word = table_word({SELECT, 5'(offset >> 1)});
    want_coefficient[cycle + 3] = COEFFICIENT[15:0];
    want_coefficient[cycle + 4] = COEFFICIENT[31:16];
    want_sample[cycle + 3] = offset[0] ? word[31:16] : word[15:0];
    want_sample[cycle + 4] = want_sample[cycle + 3];
  endtask

  always @(negedge clk) begin
    logic signed [23:0] want_high;
    logic signed [23:0] want_low;
    if (cycle >= check_from) begin
      want_high = 0;
      want_low = 0;
      if (want_coefficient.exists(cycle)) begin
        want_high = 24'(want_coefficient[cycle] * signed'(want_sample[cycle][15:8]));
        want_low = 24'(want_coefficient[cycle] * signed'({1'b0, want_sample[cycle][7:0]}));
      end
      checked++;
      if (product_high != 0 || product_low != 0) nonzero++;
      if (product_high !== want_high || product_low !== want_low)
        fail($sformatf("products %0d and %0d, expected %0d and %0d", product_high, product_low, want_high, want_low));
    end
  end

  // STIMULUS
  // Inputs change at the falling edge. Steps come every four cycles, as tokens do, and only
  // when no word is urgent. The reset starts in the cycle after a step with a hit, so that
  // the products of that step are cut off.
  task automatic take_step(input bit hit);
    while (urgent) @(negedge clk);
    if (hit) expect_products(int'(active_offset));
    step = 1'b1;
    @(negedge clk);
    step = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  int reset_cycle;

  initial begin
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    repeat (8) @(negedge clk);
    if (!active) fail("the pulse is not active after arming");
    check_from = cycle + 2;
    for (int k = 0; k < STEPS_BEFORE; k++) take_step(1'b1);

    while (urgent) @(negedge clk);
    step = 1'b1;
    @(negedge clk);
    step = 1'b0;
    reset = 1'b1;
    reset_cycle = cycle;
    check_from = cycle + CLEAR_CYCLES;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    for (int k = 0; k < STEPS_AFTER; k++) take_step(1'b0);
    repeat (8) @(negedge clk);

    if (active) fail("the pulse is still active after the reset");
    if (nonzero < 2 * STEPS_BEFORE) fail($sformatf("only %0d cycles with products before the reset", nonzero));
    $display("generator reset: reset from cycle %0d, %0d cycles checked, %0d with products", reset_cycle, checked,
             nonzero);
    $display("generator reset: %0d failures", failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
