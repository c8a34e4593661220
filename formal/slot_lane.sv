// ==========================================================================
// slot_lane.sv  Walk lane tree, slot and pending steps
// ==========================================================================

module slot_lane #(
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

  localparam logic [2:0] TREE_IDLE = 3'd0;
  localparam logic [2:0] TREE_HOT  = 3'd1;

  // --------------------------------------------------------------------------
  // Lane on free inputs
  // --------------------------------------------------------------------------

  logic [TREES-1:0]        tree_slot;
  logic                    node_request;
  logic [1:0]              node_bank;
  logic [7:0]              node_row;
  logic                    store_read_enable;
  logic [5:0]              store_read_address;
  logic                    leaf_request;
  logic [7:0]              leaf_row;
  logic [1:0]              score_ready;
  logic [1:0][31:0]        score_value;
  logic                    idle;

  gbdt_walk_lane #(
    .TREES (TREES)
  ) u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .document_written   (document_written),
    .document_slot      (document_slot),
    .tree_slot          (tree_slot),
    .entry_address      (entry_address),
    .node_request       (node_request),
    .node_bank          (node_bank),
    .node_row           (node_row),
    .node_grant         (node_grant),
    .node_granted       (node_granted),
    .node_read_data     (node_read_data),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .leaf_request       (leaf_request),
    .leaf_row           (leaf_row),
    .leaf_grant         (leaf_grant),
    .leaf_granted       (leaf_granted),
    .leaf_read_data     (leaf_read_data),
    .score_ready        (score_ready),
    .score_value        (score_value),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .idle               (idle)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // The grants keep the miss queue within its two entries, the bound that
  // the occupancy proof shows for the tile's arbiters
  logic [31:0] queue_next;

  assign queue_next = 32'(u_lane.u_miss_queue.count) - 32'(u_lane.u_miss_queue.pop)
                    + 32'(u_lane.u_miss_queue.push_first) + 32'(u_lane.u_miss_queue.push_second);

  always @(*) begin
    if (!started) assume (!rst_n);
    if (started && rst_n) assume (queue_next <= 32'd2);
  end

  // --------------------------------------------------------------------------
  // Steps of every tree
  // --------------------------------------------------------------------------

  logic [TREES-1:0]      walking;
  logic [TREES-1:0]      walking_before;
  logic [TREES-1:0]      slot_before;
  logic [1:0][TREES-1:0] pending_before;
  logic [1:0]            present_before;
  logic [1:0]            written_before;
  logic [1:0]            released_before;
  logic                  reset_before;
  logic                  checked = 1'b0;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_walking
    assign walking[tree] = (u_lane.tree_state[tree] != TREE_IDLE);
  end

  always @(posedge clk) begin
    checked <= started;
    walking_before <= walking;
    slot_before <= tree_slot;
    pending_before <= u_lane.pending;
    present_before <= u_lane.document_present;
    reset_before <= ~rst_n;
    for (int slot = 0; slot < 2; slot++) begin
      written_before[slot] <= document_written & (document_slot == 1'(slot));
      released_before[slot] <= release_valid & (release_slot == 1'(slot));
    end
  end

  // A tree in idle starts exactly when its slot's document is pending, and
  // is in TREE_HOT only in its first cycle out of idle. A walking tree keeps
  // its slot and ends only by turning its slot and clearing its own pending
  // bit there. Pending bits rise only with a written document.
  always @(*) begin
    if (checked && reset_before) begin
      assert (walking == '0);
      assert (tree_slot == '0);
      assert (u_lane.pending == '0);
      assert (u_lane.document_present == 2'b00);
    end

    if (checked && !reset_before) begin
      for (int tree = 0; tree < TREES; tree++) begin
        if (!walking_before[tree]) begin
          assert (walking[tree] == pending_before[slot_before[tree]][tree]);
          assert (tree_slot[tree] == slot_before[tree]);
          for (int slot = 0; slot < 2; slot++)
            assert (u_lane.pending[slot][tree] == (pending_before[slot][tree] | written_before[slot]));
        end
        else if (walking[tree]) begin
          assert (tree_slot[tree] == slot_before[tree]);
          for (int slot = 0; slot < 2; slot++)
            assert (u_lane.pending[slot][tree] == (pending_before[slot][tree] | written_before[slot]));
        end
        else begin
          assert (tree_slot[tree] == !slot_before[tree]);
          assert (u_lane.pending[slot_before[tree]][tree] == written_before[slot_before[tree]]);
          assert (u_lane.pending[!slot_before[tree]][tree]
                  == (pending_before[!slot_before[tree]][tree] | written_before[!slot_before[tree]]));
        end

        assert ((u_lane.tree_state[tree] == TREE_HOT) == (walking[tree] && !walking_before[tree]));
      end

      for (int slot = 0; slot < 2; slot++)
        assert (u_lane.document_present[slot]
                == (!released_before[slot] && (written_before[slot] || present_before[slot])));
    end

    if (checked) begin
      assert (score_ready[0] == (u_lane.document_present[0] && !(|u_lane.pending[0])));
      assert (score_ready[1] == (u_lane.document_present[1] && !(|u_lane.pending[1])));
    end
  end

  // --------------------------------------------------------------------------
  // Invariants that make the proof inductive
  // --------------------------------------------------------------------------

  // Every walking tree past TREE_READY holds exactly one pipeline stage or
  // one queue entry, and a stage carries its tree's slot
  localparam logic [2:0] TREE_FLIGHT = 3'd3;
  localparam logic [2:0] TREE_WAIT   = 3'd4;

  logic [TREES-1:0][2:0] stages;
  logic [TREES-1:0][1:0] entries;

  always @(*) begin
    for (int tree = 0; tree < TREES; tree++) begin
      stages[tree] = 3'(u_lane.s1_valid && u_lane.s1_tree == 4'(tree))
                   + 3'(u_lane.s2_valid && u_lane.s2_tree == 4'(tree))
                   + 3'(u_lane.s3_valid && u_lane.s3_tree == 4'(tree))
                   + 3'(u_lane.s4_valid && u_lane.s4_tree == 4'(tree))
                   + 3'(u_lane.s5_valid && u_lane.s5_tree == 4'(tree));
      entries[tree] = 2'(u_lane.u_miss_queue.count > 2'd0 && u_lane.u_miss_queue.entry[0] == 4'(tree))
                    + 2'(u_lane.u_miss_queue.count > 2'd1 && u_lane.u_miss_queue.entry[1] == 4'(tree));
    end
  end

  always @(*) begin
    if (started) begin
      assert (u_lane.u_miss_queue.count <= 2'd2);
      for (int tree = 0; tree < TREES; tree++) begin
        assert (u_lane.tree_state[tree] <= TREE_WAIT);
        assert (stages[tree] == 3'((u_lane.tree_state[tree] == TREE_FLIGHT)));
        assert (entries[tree] == 2'((u_lane.tree_state[tree] == TREE_WAIT)));
      end
      if (u_lane.s1_valid) assert (u_lane.s1_slot == tree_slot[u_lane.s1_tree]);
      if (u_lane.s2_valid) assert (u_lane.s2_slot == tree_slot[u_lane.s2_tree]);
      if (u_lane.s3_valid) assert (u_lane.s3_slot == tree_slot[u_lane.s3_tree]);
      if (u_lane.s4_valid) assert (u_lane.s4_slot == tree_slot[u_lane.s4_tree]);
      if (u_lane.s5_valid) assert (u_lane.s5_slot == tree_slot[u_lane.s5_tree]);
    end
  end

endmodule
