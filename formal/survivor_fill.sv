// ==========================================================================
// survivor_fill.sv  Feature input and cache against survivor 25
// ==========================================================================

// The feature input's outputs are compared, fill bytes only where they fill.

module survivor_fill #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           feat_valid,
  input  logic                           feat_lane,
  input  logic                           feat_slot,
  input  logic [4:0]                     feat_beat,
  input  logic [63:0]                    feat_data,
  input  logic [3*TREES-1:0][7:0]        split_feature
);

  localparam int NODES = 3 * TREES;

  // --------------------------------------------------------------------------
  // Both feature inputs on the same inputs
  // --------------------------------------------------------------------------

  // The fill bytes go only to the cache, which takes a node's byte only
  // with its fill enable. The cache is proved below on that relation.

  logic [1:0][1:0]              store_write_enable;
  logic [1:0][5:0]              store_write_address;
  logic [1:0][63:0]             store_write_data;
  logic [1:0][NODES-1:0]        fill_enable;
  logic [1:0]                   fill_lane;
  logic [1:0]                   fill_slot;
  logic [1:0][NODES-1:0][7:0]   fill_byte;
  logic [1:0][1:0]              document_written;
  logic [1:0]                   document_slot;

  gbdt_feature_input #(
    .TREES (TREES)
  ) u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .feat_valid          (feat_valid),
    .feat_lane           (feat_lane),
    .feat_slot           (feat_slot),
    .feat_beat           (feat_beat),
    .feat_data           (feat_data),
    .split_feature       (split_feature),
    .store_write_enable  (store_write_enable[0]),
    .store_write_address (store_write_address[0]),
    .store_write_data    (store_write_data[0]),
    .fill_enable         (fill_enable[0]),
    .fill_lane           (fill_lane[0]),
    .fill_slot           (fill_slot[0]),
    .fill_byte           (fill_byte[0]),
    .document_written    (document_written[0]),
    .document_slot       (document_slot[0])
  );

  gbdt_feature_input_mutant #(
    .TREES (TREES)
  ) u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .feat_valid          (feat_valid),
    .feat_lane           (feat_lane),
    .feat_slot           (feat_slot),
    .feat_beat           (feat_beat),
    .feat_data           (feat_data),
    .split_feature       (split_feature),
    .store_write_enable  (store_write_enable[1]),
    .store_write_address (store_write_address[1]),
    .store_write_data    (store_write_data[1]),
    .fill_enable         (fill_enable[1]),
    .fill_lane           (fill_lane[1]),
    .fill_slot           (fill_slot[1]),
    .fill_byte           (fill_byte[1]),
    .document_written    (document_written[1]),
    .document_slot       (document_slot[1])
  );

  // --------------------------------------------------------------------------
  // Outputs equal in every cycle
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // The fill bytes may differ, but never those of a node that fills
  always @(*) begin
    if (!started) assume (!rst_n);

    assert (store_write_enable[0] == store_write_enable[1]);
    assert (store_write_address[0] == store_write_address[1]);
    assert (store_write_data[0] == store_write_data[1]);
    assert (document_written[0] == document_written[1]);
    assert (document_slot[0] == document_slot[1]);
    assert (fill_enable[0] == fill_enable[1]);
    assert (fill_lane[0] == fill_lane[1]);
    assert (fill_slot[0] == fill_slot[1]);
    for (int node = 0; node < NODES; node++)
      if (fill_enable[0][node]) assert (fill_byte[0][node] == fill_byte[1][node]);
  end

endmodule

// ==========================================================================
// Split-feature cache on fill bytes that agree where they fill
// ==========================================================================

// Completes the comparison above. Two caches take the same enables and fill
// bytes that may differ only at nodes that do not fill, as proved for the
// feature inputs, and must give the same split values.
module survivor_fill_cache #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [3*TREES-1:0]             fill_enable,
  input  logic                           fill_lane,
  input  logic                           fill_slot,
  input  logic [1:0][3*TREES-1:0][7:0]   fill_byte,
  input  logic [1:0][TREES-1:0]          tree_slot
);

  localparam int NODES = 3 * TREES;

  logic [1:0][1:0][NODES-1:0][7:0] split_value;

  gbdt_feature_cache #(
    .TREES (TREES)
  ) u_cache (
    .clk         (clk),
    .scan_en     (scan_en),
    .fill_enable (fill_enable),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_byte   (fill_byte[0]),
    .tree_slot   (tree_slot),
    .split_value (split_value[0])
  );

  gbdt_feature_cache #(
    .TREES (TREES)
  ) u_mutant (
    .clk         (clk),
    .scan_en     (scan_en),
    .fill_enable (fill_enable),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_byte   (fill_byte[1]),
    .tree_slot   (tree_slot),
    .split_value (split_value[1])
  );

  // ANY_BYTE lets every byte differ, to see the check fail
`ifndef ANY_BYTE
  always @(*) begin
    for (int node = 0; node < NODES; node++)
      if (fill_enable[node]) assume (fill_byte[0][node] == fill_byte[1][node]);
  end
`endif

  // --------------------------------------------------------------------------
  // Split values equal, and the state behind them
  // --------------------------------------------------------------------------

  always @(*) begin
    assert (split_value[0] == split_value[1]);
  end

`ifndef OUTPUTS_ONLY
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(*) begin
      assert (u_cache.g_lane[lane].cache_byte == u_mutant.g_lane[lane].cache_byte);
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar group = 0; group < NODES / 12; group++) begin : g_group
        always @(*) begin
          assert (u_cache.g_lane[lane].g_slot[slot].g_group[group].u_gate.u_icg.enable_latch ==
                  u_mutant.g_lane[lane].g_slot[slot].g_group[group].u_gate.u_icg.enable_latch);
        end
      end
    end
  end
`endif

endmodule
