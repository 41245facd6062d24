// Credit return from the east column to the west column.
module cfr_credit_return
  import cfr_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] released,
  output logic [1:0] returned
);

  // STATIONS
  // The first stage sits in the east column and the others along the channel. All are reset
  // so that credits released before a reset never reach the refilled counter.
  logic [1:0] stage [CREDIT_RETURN_CYCLES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < CREDIT_RETURN_CYCLES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= released;
      for (int i = 1; i < CREDIT_RETURN_CYCLES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign returned = stage[CREDIT_RETURN_CYCLES-1];

endmodule
