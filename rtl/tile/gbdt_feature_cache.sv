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

  localparam int NODES       = 3 * TREES;
  localparam int GROUP_NODES = 12;
  localparam int GROUPS      = (NODES + GROUP_NODES - 1) / GROUP_NODES;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0][NODES-1:0][7:0] cache_byte;

    // One gate for each lane, slot and group of four trees, open only in a
    // cycle that fills one of the group's bytes. A tree count that is not a
    // multiple of four leaves a last group of fewer trees. The bytes have no
    // reset, and the fill enables stay low while the tile is in reset, so
    // the gates stay closed then.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int FIRST = GROUP_NODES * group;
        localparam int COUNT = NODES - FIRST < GROUP_NODES ? NODES - FIRST : GROUP_NODES;

        logic                  group_write;
        logic                  group_clk;
        logic [COUNT-1:0][7:0] stored;

        assign group_write = (|fill_enable[FIRST +: COUNT])
                           & (fill_lane == 1'(lane)) & (fill_slot == 1'(slot));

        gbdt_clock_gate u_gate (
          .clk        (clk),
          .enable     (group_write),
          .force_open (1'b0),
          .scan_en    (scan_en),
          .gated_clk  (group_clk)
        );

        always_ff @(posedge group_clk) begin
          for (int node = 0; node < COUNT; node++) begin
            if (fill_enable[FIRST + node]) begin
              stored[node] <= fill_byte[FIRST + node];
            end
          end
        end

        assign cache_byte[slot][FIRST +: COUNT] = stored;
      end
    end

    // Each tree reads the slot of its own next document
    for (genvar node = 0; node < NODES; node++) begin : g_select
      assign split_value[lane][node] = cache_byte[tree_slot[lane][node / 3]][node];
    end
  end

endmodule
