// ==========================================================================
// lost_flag.sv  Walk lane against its copy without tree 11's lost flag
// ==========================================================================

module lost_flag #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                      clk,
  input  logic                      rst_n,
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
  input  logic                      release_slot
);

  // --------------------------------------------------------------------------
  // Both lanes on the same inputs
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

  gbdt_walk_lane_lost #(
    .TREES (TREES)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Starts in reset. The grants never make a push find the lane's queue
  // full, which the occupancy proof shows for the tile's arbiters. Free
  // grants would overflow the two entries within a few hundred cycles.
  logic        started = 1'b0;
  logic [31:0] next_count;

  always @(posedge clk) started <= 1'b1;

  assign next_count = 32'(u_lane.u_miss_queue.count) - 32'(u_lane.u_miss_queue.pop)
                    + 32'(u_lane.u_miss_queue.push_first) + 32'(u_lane.u_miss_queue.push_second);

  always @(*) begin
    if (!started) assume (!rst_n);
    if (started && rst_n) assume (next_count <= 2);
  end

  // --------------------------------------------------------------------------
  // Every output equal in every cycle after the first reset
  // --------------------------------------------------------------------------

  always @(*) begin
    if (started) begin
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

  // The copies differ only where tree 11 waits for replay in the lane and
  // is still in flight in the copy. Every tree in a stage is in flight and
  // in no other stage, and the queue holds distinct waiting trees.
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] FLIGHT = 3'd3;

  logic [4:0]              stage_valid;
  logic [4:0][3:0]         stage_tree;

  assign stage_valid = {u_lane.s5_valid, u_lane.s4_valid, u_lane.s3_valid, u_lane.s2_valid,
                        u_lane.s1_valid};
  assign stage_tree = {u_lane.s5_tree, u_lane.s4_tree, u_lane.s3_tree, u_lane.s2_tree,
                       u_lane.s1_tree};

  always @(*) begin
    if (started) begin
      assert (u_lane.tree_level == u_mutant.tree_level);
      assert (u_lane.tree_address == u_mutant.tree_address);
      assert (u_lane.tree_slot == u_mutant.tree_slot);
      assert (u_lane.pending == u_mutant.pending);
      assert (u_lane.document_present == u_mutant.document_present);
      assert (u_lane.accumulator == u_mutant.accumulator);
      assert (u_lane.round_robin == u_mutant.round_robin);
      assert (u_lane.s1_valid == u_mutant.s1_valid);
      assert (u_lane.s1_tree == u_mutant.s1_tree);
      assert (u_lane.s1_slot == u_mutant.s1_slot);
      assert (u_lane.s1_level == u_mutant.s1_level);
      assert (u_lane.s1_address == u_mutant.s1_address);
      assert (u_lane.s2_valid == u_mutant.s2_valid);
      assert (u_lane.s2_tree == u_mutant.s2_tree);
      assert (u_lane.s2_slot == u_mutant.s2_slot);
      assert (u_lane.s2_level == u_mutant.s2_level);
      assert (u_lane.s3_valid == u_mutant.s3_valid);
      assert (u_lane.s3_tree == u_mutant.s3_tree);
      assert (u_lane.s3_slot == u_mutant.s3_slot);
      assert (u_lane.s3_level == u_mutant.s3_level);
      assert (u_lane.s3_record == u_mutant.s3_record);
      assert (u_lane.s4_valid == u_mutant.s4_valid);
      assert (u_lane.s4_tree == u_mutant.s4_tree);
      assert (u_lane.s4_slot == u_mutant.s4_slot);
      assert (u_lane.s4_level == u_mutant.s4_level);
      assert (u_lane.s4_byte == u_mutant.s4_byte);
      assert (u_lane.s4_threshold == u_mutant.s4_threshold);
      assert (u_lane.s4_missing_right == u_mutant.s4_missing_right);
      assert (u_lane.s4_pointer == u_mutant.s4_pointer);
      assert (u_lane.s5_valid == u_mutant.s5_valid);
      assert (u_lane.s5_tree == u_mutant.s5_tree);
      assert (u_lane.s5_slot == u_mutant.s5_slot);
      assert (u_lane.s5_level == u_mutant.s5_level);
      assert (u_lane.s5_value == u_mutant.s5_value);
      assert (u_lane.s5_threshold == u_mutant.s5_threshold);
      assert (u_lane.s5_missing_right == u_mutant.s5_missing_right);
      assert (u_lane.s5_pointer == u_mutant.s5_pointer);
      assert (u_lane.s5_pair == u_mutant.s5_pair);
      assert (u_lane.u_miss_queue.count == u_mutant.u_miss_queue.count);
      assert (u_lane.u_miss_queue.entry == u_mutant.u_miss_queue.entry);
      assert (u_lane.u_miss_queue.count <= 2);

      for (int tree = 0; tree < TREES; tree++) begin
        if (tree == 11)
          assert (u_lane.tree_state[tree] == u_mutant.tree_state[tree] ||
                  (u_lane.tree_state[tree] == WAIT && u_mutant.tree_state[tree] == FLIGHT));
        else
          assert (u_lane.tree_state[tree] == u_mutant.tree_state[tree]);
      end

      for (int stage = 0; stage < 5; stage++) begin
        if (stage_valid[stage]) assert (u_lane.tree_state[stage_tree[stage]] == FLIGHT);
        for (int later = stage + 1; later < 5; later++)
          if (stage_valid[stage] && stage_valid[later])
            assert (stage_tree[stage] != stage_tree[later]);
      end

      for (int index = 0; index < TREES; index++) begin
        if (index < u_lane.u_miss_queue.count) begin
          assert (u_lane.tree_state[u_lane.u_miss_queue.entry[index]] == WAIT);
          for (int later = index + 1; later < TREES; later++)
            if (later < u_lane.u_miss_queue.count)
              assert (u_lane.u_miss_queue.entry[index] != u_lane.u_miss_queue.entry[later]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reach of the difference
  // --------------------------------------------------------------------------

  // Tree 11 waits in the lane while the copy still has it in flight
  always @(*) begin
    if (started) cover (u_lane.tree_state[11] == WAIT && u_mutant.tree_state[11] == FLIGHT);
  end

endmodule
