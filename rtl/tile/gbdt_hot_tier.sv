// ==========================================================================
// gbdt_hot_tier.sv  Levels 0 and 1 of every tree, one copy a lane
// ==========================================================================

module gbdt_hot_tier #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            write_enable,
  input  logic [gbdt_pkg::HOT_ADDR_W-1:0] address,
  input  logic [26:0]                     write_data,
  output logic [26:0]                     read_data,

  output logic [3*TREES-1:0][7:0]         split_feature,
  input  logic [1:0][3*TREES-1:0][7:0]    split_value,
  output logic [1:0][TREES-1:0][9:0]      entry_address
);

  localparam int FEATURE_LSB   = gbdt_pkg::REC_FEATURE_LSB;
  localparam int THRESHOLD_LSB = gbdt_pkg::REC_THRESHOLD_LSB;
  localparam int FLAG_BIT      = gbdt_pkg::REC_FLAG_BIT;
  localparam int POINTER_LSB   = gbdt_pkg::REC_POINTER_LSB;

  // --------------------------------------------------------------------------
  // Record write decode
  // --------------------------------------------------------------------------

  // The gates stay closed in reset, because the model has no reset and
  // must survive a core reset
  logic                  hot_write;
  logic [TREES-1:0][2:0] record_write;

  assign hot_write = rst_n & write_enable;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_decode
    for (genvar node = 0; node < 3; node++) begin : g_node
      assign record_write[tree][node] = (address == 6'(4 * tree + node));
    end
  end

  // Lane A's records at their load addresses, for read-back
  logic [63:0][26:0] lane_a_record;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic hot_clk;

    gbdt_clock_gate u_gate (
      .clk        (clk),
      .enable     (hot_write),
      .force_open (1'b0),
      .scan_en    (scan_en),
      .gated_clk  (hot_clk)
    );

    for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
      logic [2:0][7:0] threshold;
      logic [2:0]      missing_right;
      logic [2:1][9:0] pointer;

      // ----------------------------------------------------------------------
      // Model registers
      // ----------------------------------------------------------------------

      // The root keeps no pointer. Only lane A keeps the feature index,
      // because the cache fill selects the bytes once for both lanes.
      for (genvar node = 0; node < 3; node++) begin : g_node
        logic [8:0] stored_split;

        always_ff @(posedge hot_clk) begin
          if (record_write[tree][node]) begin
            stored_split <= {write_data[FLAG_BIT], write_data[THRESHOLD_LSB +: 8]};
          end
        end

        assign threshold[node] = stored_split[7:0];
        assign missing_right[node] = stored_split[8];

        if (node != 0) begin : g_child
          logic [9:0] stored_pointer;

          always_ff @(posedge hot_clk) begin
            if (record_write[tree][node]) begin
              stored_pointer <= write_data[POINTER_LSB +: 10];
            end
          end

          assign pointer[node] = stored_pointer;
        end

        if (lane == 0) begin : g_feature
          logic [7:0] stored_feature;

          always_ff @(posedge hot_clk) begin
            if (record_write[tree][node]) begin
              stored_feature <= write_data[FEATURE_LSB +: 8];
            end
          end

          assign split_feature[3 * tree + node] = stored_feature;

          if (node == 0) begin : g_root
            assign lane_a_record[4 * tree + node] = {10'd0, missing_right[node], threshold[node], stored_feature};
          end
          else begin : g_child
            assign lane_a_record[4 * tree + node] = {pointer[node], missing_right[node], threshold[node], stored_feature};
          end
        end
      end

      // ----------------------------------------------------------------------
      // Level-2 entry
      // ----------------------------------------------------------------------

      logic [2:0] go_right;
      logic [2:0] decision;

      for (genvar node = 0; node < 3; node++) begin : g_compare
        gbdt_split_compare u_compare (
          .value         (split_value[lane][3 * tree + node]),
          .threshold     (threshold[node]),
          .missing_right (missing_right[node]),
          .go_right      (go_right[node])
        );
      end

      // Compares in the first cycle, child select and add in the second
      always_ff @(posedge clk) begin
        decision <= go_right;
      end

      logic [9:0] child_pointer;
      logic       child_right;

      assign child_pointer = decision[0] ? pointer[2] : pointer[1];
      assign child_right = decision[0] ? decision[2] : decision[1];
      assign entry_address[lane][tree] = child_pointer + 10'(child_right);
    end
  end

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  // Node 3 and trees past TREES read as zero
  for (genvar tree = 0; tree < 16; tree++) begin : g_unused
    assign lane_a_record[4 * tree + 3] = '0;

    if (tree >= TREES) begin : g_absent
      assign lane_a_record[4 * tree +: 3] = '0;
    end
  end

  assign read_data = lane_a_record[address];

endmodule
