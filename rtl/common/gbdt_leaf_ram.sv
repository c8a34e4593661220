// ==========================================================================
// gbdt_leaf_ram.sv  Leaf bank, 256 words of four leaves
// ==========================================================================

module gbdt_leaf_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
