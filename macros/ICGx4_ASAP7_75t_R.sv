// ==========================================================================
// ICGx4_ASAP7_75t_R.sv  Simulation model of the integrated clock gate
// ==========================================================================

module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

`ifdef SYNTHESIS
  logic enable_latch;

  // Latch transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
`else
  // Both edges of CLK and ENA | SE from before the time step, since a latch
  // makes the simulator settle the enable logic at every clock change (B9).
  logic gate = 1'b0;

  always @(posedge CLK or negedge CLK) begin
    gate = CLK & $sampled(ENA | SE);
  end

  assign GCLK = gate;
`endif

endmodule
