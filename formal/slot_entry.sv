// ==========================================================================
// slot_entry.sv  Walk lane against level-2 entries that differ off HOT
// ==========================================================================

module slot_entry #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      document_written,
  input  logic                      document_slot,
  input  logic [1:0][TREES-1:0][9:0] entry_address,
  input  logic                      node_grant,
  input  logic [3:0]                node_granted,
  input  logic [3:0][31:0]          node_read_data,
  input  logic [63:0]               store_read_data,
  input  logic                      leaf_grant,
  input  logic                      leaf_granted,
  input  logic [63:0]               leaf_read_data,
  input  logic                      release_valid,
  input  logic                      release_slot
);

  // --------------------------------------------------------------------------
  // Both lanes on the same inputs, but for the level-2 entries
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
  ) u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .document_written   (document_written),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[0]),
    .entry_address      (entry_address[0]),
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

  gbdt_walk_lane #(
    .TREES (TREES)
  ) u_copy (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .document_written   (document_written),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot[1]),
    .entry_address      (entry_address[1]),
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

  // --------------------------------------------------------------------------
  // Every output equal in every cycle after the first reset
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // The lane takes a tree's entry only in TREE_HOT, so the entries may
  // differ in every other state. NO_RULE drops that rule once out of reset,
  // to see the check fail.
  logic rule;

`ifdef NO_RULE
  assign rule = !rst_n;
`else
  assign rule = 1'b1;
`endif

  always @(*) begin
    for (int tree = 0; tree < TREES; tree++) begin
      if (rule && u_lane.tree_state[tree] == 3'd1) assume (entry_address[0][tree] == entry_address[1][tree]);
    end
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (tree_slot[0] == tree_slot[1]);
      assert (node_request[0] == node_request[1]);
      assert (node_bank[0] == node_bank[1]);
      assert (node_row[0] == node_row[1]);
      assert (store_read_enable[0] == store_read_enable[1]);
      assert (store_read_address[0] == store_read_address[1]);
      assert (leaf_request[0] == leaf_request[1]);
      assert (leaf_row[0] == leaf_row[1]);
      assert (score_ready[0] == score_ready[1]);
      assert (score_value[0] == score_value[1]);
      assert (idle[0] == idle[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants that make the proof inductive
  // --------------------------------------------------------------------------

  // Both copies start from the same power-up values, and hold the same
  // state throughout
  always @(*) begin
    if (!started) begin
      assume (u_lane.tree_state == u_copy.tree_state);
      assume (u_lane.tree_level == u_copy.tree_level);
      assume (u_lane.tree_address == u_copy.tree_address);
      assume (u_lane.tree_slot == u_copy.tree_slot);
      assume (u_lane.pending == u_copy.pending);
      assume (u_lane.document_present == u_copy.document_present);
      assume (u_lane.accumulator == u_copy.accumulator);
      assume (u_lane.round_robin == u_copy.round_robin);
      assume (u_lane.s1_valid == u_copy.s1_valid);
      assume (u_lane.s1_tree == u_copy.s1_tree);
      assume (u_lane.s1_slot == u_copy.s1_slot);
      assume (u_lane.s1_level == u_copy.s1_level);
      assume (u_lane.s1_address == u_copy.s1_address);
      assume (u_lane.s2_valid == u_copy.s2_valid);
      assume (u_lane.s2_tree == u_copy.s2_tree);
      assume (u_lane.s2_slot == u_copy.s2_slot);
      assume (u_lane.s2_level == u_copy.s2_level);
      assume (u_lane.s3_valid == u_copy.s3_valid);
      assume (u_lane.s3_tree == u_copy.s3_tree);
      assume (u_lane.s3_slot == u_copy.s3_slot);
      assume (u_lane.s3_level == u_copy.s3_level);
      assume (u_lane.s3_record == u_copy.s3_record);
      assume (u_lane.s4_valid == u_copy.s4_valid);
      assume (u_lane.s4_tree == u_copy.s4_tree);
      assume (u_lane.s4_slot == u_copy.s4_slot);
      assume (u_lane.s4_level == u_copy.s4_level);
      assume (u_lane.s4_byte == u_copy.s4_byte);
      assume (u_lane.s4_threshold == u_copy.s4_threshold);
      assume (u_lane.s4_missing_right == u_copy.s4_missing_right);
      assume (u_lane.s4_pointer == u_copy.s4_pointer);
      assume (u_lane.s5_valid == u_copy.s5_valid);
      assume (u_lane.s5_tree == u_copy.s5_tree);
      assume (u_lane.s5_slot == u_copy.s5_slot);
      assume (u_lane.s5_level == u_copy.s5_level);
      assume (u_lane.s5_threshold == u_copy.s5_threshold);
      assume (u_lane.s5_missing_right == u_copy.s5_missing_right);
      assume (u_lane.s5_pointer == u_copy.s5_pointer);
      assume (u_lane.s5_pair == u_copy.s5_pair);
      assume (u_lane.u_miss_queue.count == u_copy.u_miss_queue.count);
      assume (u_lane.u_miss_queue.entry == u_copy.u_miss_queue.entry);
      assume (u_lane.s5_value == u_copy.s5_value);
    end
  end

`ifndef NO_INVARIANTS
  // The copies hold the same state throughout
  always @(*) begin
    begin
      assert (u_lane.tree_state == u_copy.tree_state);
      assert (u_lane.tree_level == u_copy.tree_level);
      assert (u_lane.tree_address == u_copy.tree_address);
      assert (u_lane.tree_slot == u_copy.tree_slot);
      assert (u_lane.pending == u_copy.pending);
      assert (u_lane.document_present == u_copy.document_present);
      assert (u_lane.accumulator == u_copy.accumulator);
      assert (u_lane.round_robin == u_copy.round_robin);
      assert (u_lane.s1_valid == u_copy.s1_valid);
      assert (u_lane.s1_tree == u_copy.s1_tree);
      assert (u_lane.s1_slot == u_copy.s1_slot);
      assert (u_lane.s1_level == u_copy.s1_level);
      assert (u_lane.s1_address == u_copy.s1_address);
      assert (u_lane.s2_valid == u_copy.s2_valid);
      assert (u_lane.s2_tree == u_copy.s2_tree);
      assert (u_lane.s2_slot == u_copy.s2_slot);
      assert (u_lane.s2_level == u_copy.s2_level);
      assert (u_lane.s3_valid == u_copy.s3_valid);
      assert (u_lane.s3_tree == u_copy.s3_tree);
      assert (u_lane.s3_slot == u_copy.s3_slot);
      assert (u_lane.s3_level == u_copy.s3_level);
      assert (u_lane.s3_record == u_copy.s3_record);
      assert (u_lane.s4_valid == u_copy.s4_valid);
      assert (u_lane.s4_tree == u_copy.s4_tree);
      assert (u_lane.s4_slot == u_copy.s4_slot);
      assert (u_lane.s4_level == u_copy.s4_level);
      assert (u_lane.s4_byte == u_copy.s4_byte);
      assert (u_lane.s4_threshold == u_copy.s4_threshold);
      assert (u_lane.s4_missing_right == u_copy.s4_missing_right);
      assert (u_lane.s4_pointer == u_copy.s4_pointer);
      assert (u_lane.s5_valid == u_copy.s5_valid);
      assert (u_lane.s5_tree == u_copy.s5_tree);
      assert (u_lane.s5_slot == u_copy.s5_slot);
      assert (u_lane.s5_level == u_copy.s5_level);
      assert (u_lane.s5_threshold == u_copy.s5_threshold);
      assert (u_lane.s5_missing_right == u_copy.s5_missing_right);
      assert (u_lane.s5_pointer == u_copy.s5_pointer);
      assert (u_lane.s5_pair == u_copy.s5_pair);
      assert (u_lane.u_miss_queue.count == u_copy.u_miss_queue.count);
      assert (u_lane.u_miss_queue.entry == u_copy.u_miss_queue.entry);
      if (u_lane.s5_valid) assert (u_lane.s5_value == u_copy.s5_value);
    end
  end
`endif

endmodule
