// ==========================================================================
// survivor_store.sv  Feature store against survivor 13, macro pins
// ==========================================================================

// The store's macro pins are compared at every edge of the macro's clocks.

module survivor_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address
);

  // --------------------------------------------------------------------------
  // Both stores on the same inputs
  // --------------------------------------------------------------------------

  // The read data is the store's only output, and it comes from the macro
  logic [1:0][63:0] read_data;

  gbdt_feature_store u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  gbdt_feature_store_mutant u_mutant (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------

  // scan_en is held at 0 outside scan shift (*Rotala-GBDT scorer:
  // specification*, section 5.3), and the survivor differs only in shift.
  // SCAN leaves it free to show that difference.
`ifndef SCAN
  always @(*) assume (!scan_en);
`endif

  // --------------------------------------------------------------------------
  // Macro clocks and sampled pins equal
  // --------------------------------------------------------------------------

  always @(*) begin
    assert (u_store.read_clk == u_mutant.read_clk);
    assert (u_store.write_clk == u_mutant.write_clk);
    assert (u_store.u_macro.read_pins == u_mutant.u_macro.read_pins);
    assert (u_store.u_macro.write_pins == u_mutant.u_macro.write_pins);
    assert (u_store.u_read_gate.u_icg.enable_latch == u_mutant.u_read_gate.u_icg.enable_latch);
    assert (u_store.u_write_gate.u_icg.enable_latch == u_mutant.u_write_gate.u_icg.enable_latch);
  end

endmodule

// ==========================================================================
// Register file cut to its pins
// ==========================================================================

// Stands in for the macro model. The macro samples every pin at a rising
// edge of its own clock and nowhere else, so two macros whose clocks and
// sampled pins agree hold the same words and give the same read data.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [13:0]  read_pins;
  logic [134:0] write_pins;

  always_ff @(posedge rclk) begin
    read_pins <= {ren_in, raddr_in, wen_in, waddr_in};
  end

  always_ff @(posedge wclk) begin
    write_pins <= {wen_in, waddr_in, wdata_in, wmask_in};
  end

  assign rdata_out = '0;

endmodule
