// ==========================================================================
// gbdt_feature_cache.sv  Split-feature cache for levels 0 and 1
// ==========================================================================

module gbdt_feature_cache #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                           clk,
  input  logic                           scan_en,

  input  logic [3*TREES-1:0]             fill_enable,
  input  logic                           fill_lane,
  input  logic                           fill_slot,
  input  logic [3*TREES-1:0][7:0]        fill_byte,

  input  logic [1:0][TREES-1:0]          tree_slot,
  output logic [1:0][3*TREES-1:0][7:0]   split_value
);

  localparam int NODES = 3 * TREES;

  // One gated byte for each lane, slot and hot node. The bytes have no
  // reset, and their gates stay closed while the tile is in reset.
  logic [1:0][1:0][NODES-1:0][7:0] cache_byte;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic       byte_clk;
        logic [7:0] stored;

        gbdt_clock_gate u_gate (
          .clk        (clk),
          .enable     (fill_enable[node] & (fill_lane == 1'(lane)) & (fill_slot == 1'(slot))),
          .force_open (1'b0),
          .scan_en    (scan_en),
          .gated_clk  (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          stored <= fill_byte[node];
        end

        assign cache_byte[lane][slot][node] = stored;
      end
    end

    // Each tree reads the slot of its own next document
    for (genvar node = 0; node < NODES; node++) begin : g_select
      assign split_value[lane][node] = cache_byte[lane][tree_slot[lane][node / 3]][node];
    end
  end

endmodule
