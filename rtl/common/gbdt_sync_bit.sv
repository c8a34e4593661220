// ==========================================================================
// gbdt_sync_bit.sv  Two-flop synchronizer for one level signal
// ==========================================================================

module gbdt_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q       <= capture;
  end

endmodule
