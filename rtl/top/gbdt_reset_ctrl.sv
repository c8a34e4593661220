// ==========================================================================
// gbdt_reset_ctrl.sv  Reset synchronizers for the core and APB
// ==========================================================================

module gbdt_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_released,
  output logic core_rst_n,
  output logic apb_clk_rst_n,
  output logic apb_pclk_rst_n
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The synchronizer output also gates s_axis_tready, so it falls with
  // rst_n. The resampled copy aligns the assertion to clk for every
  // synchronous reset in the core and the tile reset stations.
  gbdt_reset_sync u_core_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_released)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_released;
  end

  // --------------------------------------------------------------------------
  // APB reset, pclk side
  // --------------------------------------------------------------------------

  logic apb_pclk_released;

  gbdt_reset_sync u_apb_pclk_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_pclk_released)
  );

  always_ff @(posedge pclk) begin
    apb_pclk_rst_n <= apb_pclk_released;
  end

  // --------------------------------------------------------------------------
  // APB reset, clk side
  // --------------------------------------------------------------------------

  logic apb_clk_released;

  gbdt_reset_sync u_apb_clk_sync (
    .clk    (clk),
    .arst_n (presetn),
    .rst_n  (apb_clk_released)
  );

  always_ff @(posedge clk) begin
    apb_clk_rst_n <= apb_clk_released;
  end

endmodule
