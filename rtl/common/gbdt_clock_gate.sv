// ==========================================================================
// gbdt_clock_gate.sv  Clock gate wrapper
// ==========================================================================

module gbdt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | force_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
