// Coefficient queue with the lane's reset register and tokens at least four cycles apart.
module queue_context
  import cfr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              token_request,
  input  logic [INDEX_WIDTH-1:0]            next_index,
  input  logic [2:0]                        pulse_select,
  input  logic                              coef_valid,
  input  logic                              coef_antenna,
  input  logic [WINDOW_TAG_WIDTH-1:0]       coef_window,
  input  logic [INDEX_WIDTH-1:0]            coef_index,
  input  logic [SET_WIDTH-1:0]              coef_set,
  input  logic [31:0]                       coef_data,
  output logic [1:0]                        arm,
  output logic [1:0][31:0]                  arm_coefficient,
  output logic [1:0][SET_WIDTH-1:0]         arm_set,
  output logic [2:0]                        arm_select,
  output logic [1:0][INDEX_WIDTH-1:0]       arm_offset
);

  logic                              reset;
  logic                              accepted;
  logic                              token;
  logic [1:0]                        idle;
  logic [WINDOW_TAG_WIDTH+2:0]       slot;
  logic [WINDOW_TAG_WIDTH-1:0]       token_window;
  logic [2:0]                        token_slot;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // As in the lane's port registers, the slot number moves with the token.
  assign accepted = token_request & (idle == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 2'd3;
      token <= 1'b0;
      slot <= '1;
    end else begin
      idle <= accepted ? 2'd0 : (idle == 2'd3 ? 2'd3 : idle + 2'd1);
      token <= accepted;
      slot <= slot + 7'(accepted);
    end
  end

  assign token_window = slot[WINDOW_TAG_WIDTH+2:3];
  assign token_slot = slot[2:0];

  cfr_coef_queue u_queue (.*);

endmodule
