// ==========================================================================
// gbdt_tile.sv  Scoring tile, two walk lanes over shared node banks
// ==========================================================================

module gbdt_tile #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             feat_valid,
  input  logic                             feat_lane,
  input  logic                             feat_slot,
  input  logic [4:0]                       feat_beat,
  input  logic [63:0]                      feat_data,
  input  logic                             load_valid,
  input  logic                             load_write,
  input  logic [1:0]                       load_space,
  input  logic [gbdt_pkg::NODE_ADDR_W-1:0] load_addr,
  input  logic [63:0]                      load_wdata,
  output logic                             load_rvalid,
  output logic [63:0]                      load_rdata,
  output logic                             score_valid,
  output logic [gbdt_pkg::SCORE_W-1:0]     score_data,
  input  logic                             scan_en,
  input  logic                             scan_in,
  output logic                             scan_out
);

  localparam int NODES = 3 * TREES;

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [1:0]                     store_write_enable;
  logic [5:0]                     store_write_address;
  logic [63:0]                    store_write_data;
  logic [NODES-1:0]               fill_enable;
  logic                           fill_lane;
  logic                           fill_slot;
  logic [NODES-1:0][7:0]          fill_byte;
  logic [1:0]                     document_written;
  logic                           document_slot;

  logic [NODES-1:0][7:0]          split_feature;
  logic [1:0][NODES-1:0][7:0]     split_value;
  logic [1:0][TREES-1:0]          tree_slot;
  logic [1:0][TREES-1:0][9:0]     entry_address;

  logic [1:0]                     lane_node_request;
  logic [1:0][1:0]                lane_node_bank;
  logic [1:0][7:0]                lane_node_row;
  logic [1:0]                     lane_node_grant;
  logic [1:0][3:0]                lane_node_granted;
  logic [1:0]                     lane_store_read_enable;
  logic [1:0][5:0]                lane_store_read_address;
  logic [1:0][63:0]               lane_store_read_data;
  logic [1:0]                     lane_leaf_request;
  logic [1:0][7:0]                lane_leaf_row;
  logic [1:0]                     lane_leaf_grant;
  logic [1:0]                     lane_leaf_granted;
  logic [1:0][1:0]                lane_score_ready;
  logic [1:0][1:0][31:0]          lane_score_value;
  logic [1:0]                     lane_release;
  logic                           release_slot;
  logic [1:0]                     lane_idle;

  logic                           load_node_request;
  logic                           load_node_write;
  logic [1:0]                     load_node_bank;
  logic [7:0]                     load_node_row;
  logic [31:0]                    load_node_write_data;
  logic [3:0]                     load_node_granted;
  logic                           load_leaf_request;
  logic                           load_leaf_write;
  logic [7:0]                     load_leaf_row;
  logic [63:0]                    load_leaf_write_data;
  logic                           load_leaf_granted;
  logic                           hot_write;
  logic [5:0]                     hot_address;
  logic [26:0]                    hot_write_data;
  logic [26:0]                    hot_read_data;

  logic [3:0][31:0]               node_read_data;
  logic [3:0][1:0]                node_lane_grant;
  logic [63:0]                    leaf_read_data;

  // --------------------------------------------------------------------------
  // Feature input, split-feature cache and hot tier
  // --------------------------------------------------------------------------

  gbdt_feature_input #(
    .TREES (TREES)
  ) u_feature_input (
    .clk                 (clk),
    .rst_n               (reset_n),
    .feat_valid          (feat_valid),
    .feat_lane           (feat_lane),
    .feat_slot           (feat_slot),
    .feat_beat           (feat_beat),
    .feat_data           (feat_data),
    .split_feature       (split_feature),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .fill_enable         (fill_enable),
    .fill_lane           (fill_lane),
    .fill_slot           (fill_slot),
    .fill_byte           (fill_byte),
    .document_written    (document_written),
    .document_slot       (document_slot)
  );

  gbdt_feature_cache #(
    .TREES (TREES)
  ) u_feature_cache (
    .clk         (clk),
    .scan_en     (scan_en),
    .fill_enable (fill_enable),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_byte   (fill_byte),
    .tree_slot   (tree_slot),
    .split_value (split_value)
  );

  gbdt_hot_tier #(
    .TREES (TREES)
  ) u_hot_tier (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_enable  (hot_write),
    .address       (hot_address),
    .write_data    (hot_write_data),
    .read_data     (hot_read_data),
    .split_feature (split_feature),
    .split_value   (split_value),
    .entry_address (entry_address)
  );

  // --------------------------------------------------------------------------
  // Feature stores
  // --------------------------------------------------------------------------

  gbdt_feature_store u_store_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store_write_enable[0]),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (lane_store_read_enable[0]),
    .read_address  (lane_store_read_address[0]),
    .read_data     (lane_store_read_data[0])
  );

  gbdt_feature_store u_store_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store_write_enable[1]),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (lane_store_read_enable[1]),
    .read_address  (lane_store_read_address[1]),
    .read_data     (lane_store_read_data[1])
  );

  // --------------------------------------------------------------------------
  // Walk lanes
  // --------------------------------------------------------------------------

  gbdt_walk_lane #(
    .TREES (TREES)
  ) u_lane_a (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .document_written   (document_written[0]),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[0]),
    .entry_address      (entry_address[0]),
    .node_request       (lane_node_request[0]),
    .node_bank          (lane_node_bank[0]),
    .node_row           (lane_node_row[0]),
    .node_grant         (lane_node_grant[0]),
    .node_granted       (lane_node_granted[0]),
    .node_read_data     (node_read_data),
    .store_read_enable  (lane_store_read_enable[0]),
    .store_read_address (lane_store_read_address[0]),
    .store_read_data    (lane_store_read_data[0]),
    .leaf_request       (lane_leaf_request[0]),
    .leaf_row           (lane_leaf_row[0]),
    .leaf_grant         (lane_leaf_grant[0]),
    .leaf_granted       (lane_leaf_granted[0]),
    .leaf_read_data     (leaf_read_data),
    .score_ready        (lane_score_ready[0]),
    .score_value        (lane_score_value[0]),
    .release_valid      (lane_release[0]),
    .release_slot       (release_slot),
    .idle               (lane_idle[0])
  );

  gbdt_walk_lane #(
    .TREES (TREES)
  ) u_lane_b (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .document_written   (document_written[1]),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[1]),
    .entry_address      (entry_address[1]),
    .node_request       (lane_node_request[1]),
    .node_bank          (lane_node_bank[1]),
    .node_row           (lane_node_row[1]),
    .node_grant         (lane_node_grant[1]),
    .node_granted       (lane_node_granted[1]),
    .node_read_data     (node_read_data),
    .store_read_enable  (lane_store_read_enable[1]),
    .store_read_address (lane_store_read_address[1]),
    .store_read_data    (lane_store_read_data[1]),
    .leaf_request       (lane_leaf_request[1]),
    .leaf_row           (lane_leaf_row[1]),
    .leaf_grant         (lane_leaf_grant[1]),
    .leaf_granted       (lane_leaf_granted[1]),
    .leaf_read_data     (leaf_read_data),
    .score_ready        (lane_score_ready[1]),
    .score_value        (lane_score_value[1]),
    .release_valid      (lane_release[1]),
    .release_slot       (release_slot),
    .idle               (lane_idle[1])
  );

  // --------------------------------------------------------------------------
  // Node banks
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [1:0]  lane_request;
    logic [1:0]  lane_granted;

    assign lane_request[0] = lane_node_request[0] & (lane_node_bank[0] == 2'(bank));
    assign lane_request[1] = lane_node_request[1] & (lane_node_bank[1] == 2'(bank));

    gbdt_bank_arbiter #(
      .ROW_W  (8),
      .DATA_W (32)
    ) u_arbiter (
      .clk             (clk),
      .rst_n           (reset_n),
      .request_a       (lane_request[0]),
      .row_a           (lane_node_row[0]),
      .request_b       (lane_request[1]),
      .row_b           (lane_node_row[1]),
      .request_load    (load_node_request & (load_node_bank == 2'(bank))),
      .write_load      (load_node_write),
      .row_load        (load_node_row),
      .write_data_load (load_node_write_data),
      .grant_a         (node_lane_grant[bank][0]),
      .grant_b         (node_lane_grant[bank][1]),
      .granted_a       (lane_granted[0]),
      .granted_b       (lane_granted[1]),
      .granted_load    (load_node_granted[bank]),
      .chip_enable     (chip_enable),
      .write_enable    (write_enable),
      .address         (address),
      .write_data      (write_data)
    );

    assign lane_node_granted[0][bank] = lane_granted[0];
    assign lane_node_granted[1][bank] = lane_granted[1];

    gbdt_node_ram u_node_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (node_read_data[bank])
    );
  end

  assign lane_node_grant[0] = node_lane_grant[lane_node_bank[0]][0];
  assign lane_node_grant[1] = node_lane_grant[lane_node_bank[1]][1];

  // --------------------------------------------------------------------------
  // Leaf bank
  // --------------------------------------------------------------------------

  logic        leaf_chip_enable;
  logic        leaf_write_enable;
  logic [7:0]  leaf_address;
  logic [63:0] leaf_write_data;

  gbdt_bank_arbiter #(
    .ROW_W  (8),
    .DATA_W (64)
  ) u_leaf_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .request_a       (lane_leaf_request[0]),
    .row_a           (lane_leaf_row[0]),
    .request_b       (lane_leaf_request[1]),
    .row_b           (lane_leaf_row[1]),
    .request_load    (load_leaf_request),
    .write_load      (load_leaf_write),
    .row_load        (load_leaf_row),
    .write_data_load (load_leaf_write_data),
    .grant_a         (lane_leaf_grant[0]),
    .grant_b         (lane_leaf_grant[1]),
    .granted_a       (lane_leaf_granted[0]),
    .granted_b       (lane_leaf_granted[1]),
    .granted_load    (load_leaf_granted),
    .chip_enable     (leaf_chip_enable),
    .write_enable    (leaf_write_enable),
    .address         (leaf_address),
    .write_data      (leaf_write_data)
  );

  gbdt_leaf_ram u_leaf_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (leaf_chip_enable),
    .write_enable (leaf_write_enable),
    .address      (leaf_address),
    .write_data   (leaf_write_data),
    .read_data    (leaf_read_data)
  );

  // --------------------------------------------------------------------------
  // Load port
  // --------------------------------------------------------------------------

  gbdt_load_port u_load_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_write      (load_write),
    .load_space      (load_space),
    .load_addr       (load_addr),
    .load_wdata      (load_wdata),
    .load_rvalid     (load_rvalid),
    .load_rdata      (load_rdata),
    .node_request    (load_node_request),
    .node_write      (load_node_write),
    .node_bank       (load_node_bank),
    .node_row        (load_node_row),
    .node_write_data (load_node_write_data),
    .node_granted    (load_node_granted),
    .node_read_data  (node_read_data),
    .leaf_request    (load_leaf_request),
    .leaf_write      (load_leaf_write),
    .leaf_row        (load_leaf_row),
    .leaf_write_data (load_leaf_write_data),
    .leaf_granted    (load_leaf_granted),
    .leaf_read_data  (leaf_read_data),
    .hot_write       (hot_write),
    .hot_address     (hot_address),
    .hot_write_data  (hot_write_data),
    .hot_read_data   (hot_read_data)
  );

  // --------------------------------------------------------------------------
  // Score output
  // --------------------------------------------------------------------------

  gbdt_score_output u_score_output (
    .clk           (clk),
    .rst_n         (reset_n),
    .score_ready   (lane_score_ready),
    .score_value   (lane_score_value),
    .release_valid (lane_release),
    .release_slot  (release_slot),
    .score_valid   (score_valid),
    .score_data    (score_data)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // Checked once a reset has been seen, because the reset stations ahead of
  // a tile start from any state in gate-level runs.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) reset_seen <= 1'b1;
  end

  // The top loads the model only while both lanes are idle
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    (load_node_request | load_leaf_request | hot_write) |-> &lane_idle);
`endif

endmodule
