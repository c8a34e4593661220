// ==========================================================================
// gbdt_node_ram.sv  Node bank, 256 records of 32 bits
// ==========================================================================

module gbdt_node_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // The macro's clock rises only in a cycle with an access, and at every
  // edge during scan shift
  gbdt_sram_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // Macro held idle during scan shift
  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
