// ==========================================================================
// clock_gate_flop.sv  Gated flop against an enabled flop
// ==========================================================================

module clock_gate_flop (
  input  logic       clk,
  input  logic       ena,
  input  logic       se,
  input  logic [1:0] data
);

  // --------------------------------------------------------------------------
  // Cell models of the proofs, and the Liberty latch
  // --------------------------------------------------------------------------

  logic [1:0] gated_clk;
  logic [1:0] liberty_clk;

  ICGx1_ASAP7_75t_R u_x1 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gated_clk[0]));
  ICGx4_ASAP7_75t_R u_x4 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gated_clk[1]));

  liberty_ICGx1_ASAP7_75t_R u_liberty_x1 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(liberty_clk[0]));
  liberty_ICGx4_ASAP7_75t_R u_liberty_x4 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(liberty_clk[1]));

  // --------------------------------------------------------------------------
  // Flops behind the gates and the enabled flop that replaces them
  // --------------------------------------------------------------------------

  logic [1:0] gated_x1;
  logic [1:0] gated_x4;
  logic [1:0] enabled;
  logic       enable;

`ifdef ENA_ONLY
  assign enable = ena;
`else
  assign enable = ena | se;
`endif

  always_ff @(posedge gated_clk[0]) gated_x1 <= data;
  always_ff @(posedge gated_clk[1]) gated_x4 <= data;

  always_ff @(posedge clk) begin
    if (enable) enabled <= data;
  end

  // --------------------------------------------------------------------------
  // First step
  // --------------------------------------------------------------------------

  // The solver's own step is the global clock. The first step has the clock
  // low, because a rising edge into the first step would load the gates'
  // and flops' free sampled values, which no design state stands for.
  (* gclk *) logic global_clock;
  logic            first = 1'b1;

  always @(posedge global_clock) first <= 1'b0;

  always @(*) begin
    if (first) begin
      assume (!clk);
      assume (gated_x1 == enabled);
      assume (gated_x4 == enabled);
    end
  end

  // --------------------------------------------------------------------------
  // Equal at every step
  // --------------------------------------------------------------------------

  always @(*) begin
    assert (gated_clk == liberty_clk);
    assert (gated_x1 == enabled);
    assert (gated_x4 == enabled);
  end

endmodule
