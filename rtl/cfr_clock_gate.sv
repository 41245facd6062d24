// Clock gate around the library's integrated clock-gating cell.
module cfr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // synchronous reset request, opens the gate
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that a synchronous reset reaches every gated register.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
