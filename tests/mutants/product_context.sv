// One pulse generator with the lane's reset register, its products seen where a valid sample takes them.
module product_context (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               arm,
  input  logic [31:0]        arm_coefficient,
  input  logic [4:0]         arm_set,
  input  logic [2:0]         arm_select,
  input  logic [7:0]         arm_offset,
  input  logic               step_request,
  input  logic [4:0]         sample_set,
  input  logic               granted,
  input  logic               returned,
  input  logic               return_parity,
  input  logic [31:0]        read_data,
  output logic               request,
  output logic               urgent,
  output logic               soon,
  output logic [7:0]         request_address,
  output logic               active,
  output logic               pending,
  output logic [7:0]         active_offset,
  output logic signed [23:0] taken_high,
  output logic signed [23:0] taken_low
);

  logic               reset;
  logic               step;
  logic [1:0]         idle;
  logic [4:1]         step_delay;
  logic signed [23:0] product_high;
  logic signed [23:0] product_low;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // A step is let through three idle cycles after the one before and after reset. In the
  // lane the reset token and strobe registers keep the first step five cycles or more away.
  assign step = step_request & (idle == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 2'd0;
      step_delay <= '0;
    end else begin
      idle <= step ? 2'd0 : (idle == 2'd3 ? 2'd3 : idle + 2'd1);
      step_delay <= {step_delay[3:1], step};
    end
  end

  cfr_pulse_generator u_generator (.*);

  // The combiners take the I products three cycles after the step and the Q products four
  // cycles after it. Products in other cycles reach only registers that no valid sample reads.
  assign taken_high = (step_delay[3] | step_delay[4]) ? product_high : '0;
  assign taken_low = (step_delay[3] | step_delay[4]) ? product_low : '0;

endmodule
