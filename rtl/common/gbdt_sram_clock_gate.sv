// ==========================================================================
// gbdt_sram_clock_gate.sv  Clock gate of one SRAM clock pin
// ==========================================================================

module gbdt_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // x4 drive for the macro's clock pin, which is about 25 fF
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
