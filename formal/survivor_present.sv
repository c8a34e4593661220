// ==========================================================================
// survivor_present.sv  Lane B and score order against survivor 31
// ==========================================================================

// Lane B's outputs and the tile's score output are compared.

module survivor_present #(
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
  input  logic [1:0]                lane_a_ready,
  input  logic [1:0][31:0]          lane_a_value
);

  // --------------------------------------------------------------------------
  // Lane B and the score output, once with each lane
  // --------------------------------------------------------------------------

  // The flag leaves lane B only through its outputs, so with these equal
  // the rest of the tile sees the same inputs in every cycle. The score
  // output is included because it decides the lane's releases.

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
  logic [1:0][1:0]         release_valid;
  logic [1:0]              release_slot;
  logic [1:0]              score_valid;
  logic [1:0][31:0]        score_data;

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
    .release_valid      (release_valid[0][1]),
    .release_slot       (release_slot[0]),
    .idle               (idle[0])
  );

  gbdt_score_output u_score (
    .clk           (clk),
    .rst_n         (rst_n),
    .score_ready   ({score_ready[0], lane_a_ready}),
    .score_value   ({score_value[0], lane_a_value}),
    .release_valid (release_valid[0]),
    .release_slot  (release_slot[0]),
    .score_valid   (score_valid[0]),
    .score_data    (score_data[0])
  );

  gbdt_walk_lane_mutant #(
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
    .release_valid      (release_valid[1][1]),
    .release_slot       (release_slot[1]),
    .idle               (idle[1])
  );

  gbdt_score_output u_mutant_score (
    .clk           (clk),
    .rst_n         (rst_n),
    .score_ready   ({score_ready[1], lane_a_ready}),
    .score_value   ({score_value[1], lane_a_value}),
    .release_valid (release_valid[1]),
    .release_slot  (release_slot[1]),
    .score_valid   (score_valid[1]),
    .score_data    (score_data[1])
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Starts in reset, with scan_en tied low as in functional operation.
  // Admission sends a document only to a free slot (*Rotala-GBDT scorer:
  // interface*, section 3.2), and the miss queue never takes more than its
  // two entries, which the occupancy proof shows for the tile's arbiters
  // (*Rotala-GBDT tile: walk lane and miss queue*, section 5.4). Releases
  // come from the score output itself.
  logic       started = 1'b0;
  logic [2:0] next_count;

  always @(posedge clk) started <= 1'b1;

  assign next_count = 3'(u_lane.u_miss_queue.count) - 3'(u_lane.u_miss_queue.pop)
                    + 3'(u_lane.u_miss_queue.push_first) + 3'(u_lane.u_miss_queue.push_second);

  always @(*) begin
    if (!started) assume (!rst_n);
    if (rst_n && document_written) assume (!u_lane.document_present[document_slot]);
    if (rst_n) assume (next_count <= 3'd2);
  end

  // --------------------------------------------------------------------------
  // Every output equal in every cycle
  // --------------------------------------------------------------------------

  always @(*) begin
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
    assert (release_valid[0] == release_valid[1]);
    assert (release_slot[0] == release_slot[1]);
    assert (score_valid[0] == score_valid[1]);
    assert (score_data[0] == score_data[1]);
  end

  // --------------------------------------------------------------------------
  // Invariants that make the proof inductive
  // --------------------------------------------------------------------------

`ifndef OUTPUTS_ONLY
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] FLIGHT = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;

  logic [4:0]        stage_valid;
  logic [4:0][3:0]   stage_tree;
  logic [4:0]        stage_slot;

  assign stage_valid = {u_lane.s5_valid, u_lane.s4_valid, u_lane.s3_valid, u_lane.s2_valid,
                        u_lane.s1_valid};
  assign stage_tree = {u_lane.s5_tree, u_lane.s4_tree, u_lane.s3_tree, u_lane.s2_tree,
                       u_lane.s1_tree};
  assign stage_slot = {u_lane.s5_slot, u_lane.s4_slot, u_lane.s3_slot, u_lane.s2_slot,
                       u_lane.s1_slot};

  // The copies hold the same state
  always @(*) begin
    assert (u_lane.tree_state == u_mutant.tree_state);
    assert (u_lane.tree_level == u_mutant.tree_level);
    assert (u_lane.tree_address == u_mutant.tree_address);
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
    assert (u_score.order_lane == u_mutant_score.order_lane);
    assert (u_score.order_slot == u_mutant_score.order_slot);

    // The clock gates' latches, which the multiclock model keeps as state
    assert (u_lane.g_record_gate[0].u_gate.u_icg.enable_latch == u_mutant.g_record_gate[0].u_gate.u_icg.enable_latch);
    assert (u_lane.g_record_gate[1].u_gate.u_icg.enable_latch == u_mutant.g_record_gate[1].u_gate.u_icg.enable_latch);
    assert (u_lane.g_record_gate[2].u_gate.u_icg.enable_latch == u_mutant.g_record_gate[2].u_gate.u_icg.enable_latch);
    assert (u_lane.g_record_gate[3].u_gate.u_icg.enable_latch == u_mutant.g_record_gate[3].u_gate.u_icg.enable_latch);
    assert (u_lane.u_slot_gate.u_icg.enable_latch == u_mutant.u_slot_gate.u_icg.enable_latch);
    assert (u_lane.g_slot[0].u_sum_gate.u_icg.enable_latch == u_mutant.g_slot[0].u_sum_gate.u_icg.enable_latch);
    assert (u_lane.g_slot[1].u_sum_gate.u_icg.enable_latch == u_mutant.g_slot[1].u_sum_gate.u_icg.enable_latch);
    assert (u_lane.u_miss_queue.u_entry_gate.u_icg.enable_latch ==
            u_mutant.u_miss_queue.u_entry_gate.u_icg.enable_latch);
  end

  // A leaf reaches slot 0 only while its document is present. Every tree in
  // a stage is in flight on its own slot and in no other stage, the queue
  // holds distinct waiting trees, a busy tree is pending on its slot, and
  // a slot with a pending tree is present.
  always @(*) begin
    for (int stage = 0; stage < 5; stage++) begin
      if (stage_valid[stage]) begin
        assert (u_lane.tree_state[stage_tree[stage]] == FLIGHT);
        assert (stage_slot[stage] == u_lane.tree_slot[stage_tree[stage]]);
      end
      for (int later = stage + 1; later < 5; later++)
        if (stage_valid[stage] && stage_valid[later])
          assert (stage_tree[stage] != stage_tree[later]);
    end

    assert (u_lane.u_miss_queue.count <= 2);
    if (u_lane.u_miss_queue.count != 0)
      assert (u_lane.tree_state[u_lane.u_miss_queue.entry[0]] == WAIT);
    if (u_lane.u_miss_queue.count == 2) begin
      assert (u_lane.tree_state[u_lane.u_miss_queue.entry[1]] == WAIT);
      assert (u_lane.u_miss_queue.entry[0] != u_lane.u_miss_queue.entry[1]);
    end

    for (int tree = 0; tree < TREES; tree++)
      if (u_lane.tree_state[tree] != IDLE)
        assert (u_lane.pending[u_lane.tree_slot[tree]][tree]);

    for (int slot = 0; slot < 2; slot++)
      if (u_lane.pending[slot] != '0) assert (u_lane.document_present[slot]);
  end
`endif

endmodule
