// ==========================================================================
// gated_flops_cosim.sv  Walk lane against its single-clock rewrite
// ==========================================================================

module gated_flops_cosim #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      document_written,
  input  logic                      document_slot,
  input  logic [TREES-1:0][9:0]     entry_address,
  input  logic                      node_grant,
  input  logic [3:0]                node_granted,
  input  logic [3:0][31:0]          node_read_data,
  input  logic [63:0]               store_read_data,
  input  logic                      leaf_grant,
  input  logic                      leaf_granted,
  input  logic [63:0]               leaf_read_data,
  input  logic                      release_valid,
  input  logic                      release_slot,

  output logic                      differ
);

  // --------------------------------------------------------------------------
  // Gated lane and its rewrite on the same inputs
  // --------------------------------------------------------------------------

  logic [1:0][TREES-1:0]   tree_slot;
  logic [1:0]              node_request;
  logic [1:0][1:0]         node_bank;
  logic [1:0][7:0]         node_row;
  logic [1:0]              store_read_enable;
  logic [1:0][5:0]         store_read_address;
  logic [1:0]              leaf_request;
  logic [1:0][7:0]         leaf_row;
  logic [1:0][1:0]         score_ready;
  logic [1:0][1:0][31:0]   score_value;
  logic [1:0]              idle;

  gbdt_walk_lane #(
    .TREES (TREES)
  ) u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .document_written   (document_written),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[0]),
    .entry_address      (entry_address),
    .node_request       (node_request[0]),
    .node_bank          (node_bank[0]),
    .node_row           (node_row[0]),
    .node_grant         (node_grant),
    .node_granted       (node_granted),
    .node_read_data     (node_read_data),
    .store_read_enable  (store_read_enable[0]),
    .store_read_address (store_read_address[0]),
    .store_read_data    (store_read_data),
    .leaf_request       (leaf_request[0]),
    .leaf_row           (leaf_row[0]),
    .leaf_grant         (leaf_grant),
    .leaf_granted       (leaf_granted),
    .leaf_read_data     (leaf_read_data),
    .score_ready        (score_ready[0]),
    .score_value        (score_value[0]),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .idle               (idle[0])
  );

  gbdt_walk_lane_enabled u_enabled (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .document_written   (document_written),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[1]),
    .entry_address      (entry_address),
    .node_request       (node_request[1]),
    .node_bank          (node_bank[1]),
    .node_row           (node_row[1]),
    .node_grant         (node_grant),
    .node_granted       (node_granted),
    .node_read_data     (node_read_data),
    .store_read_enable  (store_read_enable[1]),
    .store_read_address (store_read_address[1]),
    .store_read_data    (store_read_data),
    .leaf_request       (leaf_request[1]),
    .leaf_row           (leaf_row[1]),
    .leaf_grant         (leaf_grant),
    .leaf_granted       (leaf_granted),
    .leaf_read_data     (leaf_read_data),
    .score_ready        (score_ready[1]),
    .score_value        (score_value[1]),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .idle               (idle[1])
  );

  assign differ = (tree_slot[0] != tree_slot[1])
                | (node_request[0] != node_request[1])
                | (node_bank[0] != node_bank[1])
                | (node_row[0] != node_row[1])
                | (store_read_enable[0] != store_read_enable[1])
                | (store_read_address[0] != store_read_address[1])
                | (leaf_request[0] != leaf_request[1])
                | (leaf_row[0] != leaf_row[1])
                | (score_ready[0] != score_ready[1])
                | (score_value[0] != score_value[1])
                | (idle[0] != idle[1]);

endmodule
