// ==========================================================================
// gbdt_feature_store.sv  Feature store, two documents of 32 beats
// ==========================================================================

module gbdt_feature_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock rises only in a cycle with an access on that port,
  // and at every edge during scan shift
  gbdt_sram_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  gbdt_sram_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Both ports on clk, macro held idle during scan shift
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
