// ==========================================================================
// slot_overlap.sv  Lane B slot 1 reads against lane A overwrites
// ==========================================================================

module slot_overlap #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      feat_valid,
  input  logic                      feat_lane,
  input  logic                      feat_slot,
  input  logic [4:0]                feat_beat,
  input  logic [63:0]               feat_data,
  input  logic [3*TREES-1:0][7:0]   split_feature,

  input  logic [3:0]                lane_b_finish,
  input  logic [1:0]                lane_b_others_done,
  input  logic [1:0]                lane_a_ready,

  input  logic                      hot_write,
  input  logic [5:0]                hot_address,
  input  logic [26:0]               hot_write_data
);

  localparam int NODES      = 3 * TREES;
  localparam int FIRST_NODE = 24;
  localparam int WATCHED    = 12;

  // --------------------------------------------------------------------------
  // Feature input, walk lane B and score output, wired as in the tile
  // --------------------------------------------------------------------------

  logic [1:0]                store_write_enable;
  logic [5:0]                store_write_address;
  logic [63:0]               store_write_data;
  logic [NODES-1:0]          fill_enable;
  logic                      fill_lane;
  logic                      fill_slot;
  logic [NODES-1:0][7:0]     fill_byte;
  logic [1:0]                document_written;
  logic                      document_slot;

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

  // Lane B as its steps are proved on the walk lane, for trees 8 to 11. A
  // tree leaves idle in the cycle after its slot's document is pending,
  // walks for any time and, at its leaf, clears its pending bit and turns to
  // the other slot. The other twelve trees only delay a score, so they are
  // left free.
  logic [3:0]                walking;
  logic [3:0]                tree_slot;
  logic [1:0][3:0]           pending;
  logic [1:0]                present;
  logic [1:0][1:0]           score_ready;
  logic [1:0][1:0][31:0]     score_value;
  logic [1:0]                release_valid;
  logic                      release_slot;
  logic [3:0]                finished;
  logic [1:0]                written;

  assign finished = walking & lane_b_finish;
  assign written[0] = document_written[1] & ~document_slot;
  assign written[1] = document_written[1] & document_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      walking <= '0;
      tree_slot <= '0;
      pending <= '0;
      present <= 2'b00;
    end
    else begin
      for (int tree = 0; tree < 4; tree++) begin
        if (!walking[tree]) begin
          if (pending[tree_slot[tree]][tree]) walking[tree] <= 1'b1;
        end
        else if (finished[tree]) begin
          walking[tree] <= 1'b0;
          tree_slot[tree] <= ~tree_slot[tree];
        end
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (written[slot]) begin
          present[slot] <= 1'b1;
          pending[slot] <= '1;
        end
        else begin
          pending[slot] <= pending[slot] & ~(finished & (tree_slot ^ {4{1'(slot) ^ 1'b1}}));
        end

        if (release_valid[1] && release_slot == 1'(slot)) present[slot] <= 1'b0;
      end
    end
  end

  assign score_ready[1][0] = present[0] & ~|pending[0] & lane_b_others_done[0];
  assign score_ready[1][1] = present[1] & ~|pending[1] & lane_b_others_done[1];
  assign score_value[1] = '0;

  // Lane A is cut out. Its scores are ready at any time while its slot
  // holds a written document, as the lane's own present flag allows.
  assign score_ready[0] = lane_a_ready;
  assign score_value[0] = '0;

  logic                      score_valid;
  logic [31:0]               score_data;

  gbdt_score_output u_score_output (
    .clk           (clk),
    .rst_n         (reset_n),
    .score_ready   (score_ready),
    .score_value   (score_value),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .score_valid   (score_valid),
    .score_data    (score_data)
  );

  // --------------------------------------------------------------------------
  // Stream state seen at the tile's ports
  // --------------------------------------------------------------------------

  logic                      started = 1'b0;
  logic [1:0]                next_document;
  logic [4:0]                next_beat;
  logic [2:0]                owed;
  logic [1:0]                lane_a_present;
  logic [WATCHED-1:0][4:0]   beat_before;
  logic [WATCHED-1:0][4:0]   fill_beat;
  logic                      in_document;
  logic                      document_start;

  assign in_document = (next_beat != 5'd0);

  for (genvar node = 0; node < WATCHED; node++) begin : g_beat
    assign fill_beat[node] = split_feature[FIRST_NODE + node][7:3];
  end
  assign document_start = feat_valid & ~in_document;

  always @(posedge clk) begin
    started <= 1'b1;
    beat_before <= fill_beat;

    if (!reset_n) begin
      next_document <= 2'd0;
      next_beat <= 5'd0;
      owed <= 3'd0;
      lane_a_present <= 2'b00;
    end
    else begin
      if (feat_valid) begin
        next_beat <= feat_beat + 5'd1;
        if (feat_beat == 5'd31) next_document <= next_document + 2'd1;
      end

      owed <= owed + 3'(document_start) - 3'(score_valid);

      if (document_written[0]) lane_a_present[document_slot] <= 1'b1;
      if (release_valid[0]) lane_a_present[release_slot] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------

  // Documents go A0, B0, A1, B1 from reset, each as beats 0 to 31 in order.
  // A document starts only after the score of the document four before it
  // has left, which is the top's admission rule seen at one tile. Beats
  // that arrive in reset are dropped by the port register and bound nothing.
  always @(*) begin
    if (!started) assume (!reset_n);

    if (feat_valid && reset_n) begin
`ifndef ANY_BEAT
      assume (feat_beat == next_beat);
`endif
      assume (feat_lane == next_document[0]);
      assume (feat_slot == next_document[1]);
    end

`ifndef NO_ADMISSION
    if (document_start && reset_n) assume (owed <= 3'd3);
`endif

    // The model changes only between documents
    if (in_document || u_feature_input.port_valid) assume (fill_beat == beat_before);

`ifdef STEADY
    // One reset, then a beat in every cycle, to shorten the search for a
    // failure
    if (started) assume (reset_n);
    if (started) assume (feat_valid);
`endif

    if (lane_a_ready[0]) assume (lane_a_present[0]);
    if (lane_a_ready[1]) assume (lane_a_present[1]);
  end

  // --------------------------------------------------------------------------
  // Overwritten bytes
  // --------------------------------------------------------------------------

  // A byte of lane B's slot 1 in trees 8 to 11 is marked when lane A's slot
  // 1 fill writes it in the mutant, and cleared when lane B's own slot 1
  // fill writes it in both. Every byte starts marked, since the caches have
  // no reset.
  logic [WATCHED-1:0] overwritten = '1;

  always @(posedge clk) begin
    for (int node = 0; node < WATCHED; node++) begin
      if (fill_enable[FIRST_NODE + node] && fill_slot) begin
        overwritten[node] <= ~fill_lane;
      end
    end
  end

  // --------------------------------------------------------------------------
  // No tree of lane B compares a marked byte before its level-2 entry
  // --------------------------------------------------------------------------

  logic [3:0] entering;

  for (genvar tree = 0; tree < 4; tree++) begin : g_watch
    assign entering[tree] = ~walking[tree] & pending[tree_slot[tree]][tree];
  end

  // A score leaves only for a document whose beat 31 the tile has taken,
  // the rule that the admission proof takes for every tile
`ifndef BYTES
  always @(*) begin
    if (started && score_valid) assert (owed >= 3'd1 + 3'(in_document));
  end
`endif

  // The byte check takes this result as proved by the read check
  always @(*) begin
    if (started && reset_n) begin
      for (int tree = 0; tree < 4; tree++) begin
`ifdef BYTES
        if (entering[tree] && tree_slot[tree]) assume (overwritten[3 * tree +: 3] == 3'b000);
`else
        if (entering[tree] && tree_slot[tree]) assert (overwritten[3 * tree +: 3] == 3'b000);
`endif
      end
    end
  end

`ifndef NO_INVARIANTS
`ifndef BYTES
  // --------------------------------------------------------------------------
  // Invariants that make the read check inductive
  // --------------------------------------------------------------------------

  // Documents between the oldest unscored one and the next to start, as
  // positions 0 to 3 in the order A0, B0, A1, B1
  logic [2:0] unscored;
  logic [1:0] started_position;
  logic [1:0] oldest;
  logic       last_unwritten;
  logic [3:0] written_position;

  assign unscored = owed - 3'(score_valid);
  assign started_position = next_document + 2'(in_document);
  assign oldest = {u_score_output.order_slot, u_score_output.order_lane};
  assign last_unwritten = in_document | u_feature_input.port_valid;

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [1:0] age;

    assign age = 2'(position) - oldest;
    assign written_position[position] = (3'(age) < unscored)
                                       & ~((3'(age) + 3'd1 == unscored) & last_unwritten);
  end

  // Slot of the next lane B document to be written
  logic [1:0] unwritten_position;
  logic       next_lane_b_slot;

  assign unwritten_position = started_position - 2'(last_unwritten);
  assign next_lane_b_slot = unwritten_position[1];

  // Age of each tree's own slot's document and of the other, counted from
  // the oldest unscored document
  logic [3:0][1:0] own_age;
  logic [3:0][1:0] other_age;

  for (genvar tree = 0; tree < 4; tree++) begin : g_age
    assign own_age[tree] = {tree_slot[tree], 1'b1} - oldest;
    assign other_age[tree] = {~tree_slot[tree], 1'b1} - oldest;
  end

  // Recent events
  logic [3:0] finished_before;
  logic [1:0] written_before;

  always @(posedge clk) begin
    finished_before <= finished & {4{reset_n}};
    written_before <= written & {2{reset_n}};
  end

  // Lane A slot 1 document in progress, at the feed or in the port register
  logic a1_open;
  logic b1_open;

  assign a1_open = ((next_document == 2'd2) & in_document)
                 | (u_feature_input.port_valid & ~u_feature_input.port_lane & u_feature_input.port_slot);
  assign b1_open = (next_document == 2'd3) & in_document & ~u_feature_input.port_valid;

  always @(*) begin
    if (started && reset_n) begin
      assert (owed <= 3'd4);
      assert (owed >= 3'(score_valid));
      assert (oldest == started_position - unscored[1:0]);
      if (last_unwritten) assert (unscored != 3'd0);

      if (u_feature_input.port_valid) begin
        assert (u_feature_input.port_beat == next_beat - 5'd1);
        assert ({u_feature_input.port_slot, u_feature_input.port_lane} == next_document - 2'(!in_document));
      end

      assert (lane_a_present[0] == written_position[0]);
      assert (present[0] == written_position[1]);
      assert (lane_a_present[1] == written_position[2]);
      assert (present[1] == written_position[3]);

      if (written_before[1]) assert (next_document == 2'd0);

      for (int tree = 0; tree < 4; tree++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (pending[slot][tree]) assert (present[slot]);
        end

        if (walking[tree]) assert (pending[tree_slot[tree]][tree]);
        if (!walking[tree] && !pending[tree_slot[tree]][tree]) begin
          assert (!pending[!tree_slot[tree]][tree]);
          assert (tree_slot[tree] == next_lane_b_slot);
        end
        if (pending[!tree_slot[tree]][tree])
          assert (pending[tree_slot[tree]][tree] && own_age[tree] < other_age[tree]);
        if (pending[tree_slot[tree]][tree] && !pending[!tree_slot[tree]][tree] && present[!tree_slot[tree]])
          assert (other_age[tree] < own_age[tree]);
        if (entering[tree]) assert (finished_before[tree] || written_before[tree_slot[tree]]);

        if (a1_open && pending[1][tree]) assert (walking[tree] && tree_slot[tree]);
        if (overwritten[3 * tree +: 3] != 3'b000 && pending[1][tree]) assert (walking[tree] && tree_slot[tree]);
      end

      for (int node = 0; node < WATCHED; node++) begin
        if (u_feature_input.port_valid && u_feature_input.port_lane && u_feature_input.port_slot
            && fill_beat[node] < u_feature_input.port_beat)
          assert (!overwritten[node]);
        if (b1_open && fill_beat[node] < next_beat) assert (!overwritten[node]);
      end
    end
  end

`endif
`endif

`ifdef BYTES
  // --------------------------------------------------------------------------
  // Caches and hot tiers of the design and the mutant
  // --------------------------------------------------------------------------

  logic [1:0][TREES-1:0]          cache_slot;
  logic [1:0][1:0][NODES-1:0][7:0] split_value;
  logic [1:0][NODES-1:0][7:0]     hot_feature;
  logic [1:0][1:0][TREES-1:0][9:0] entry_address;
  logic [1:0][26:0]               hot_read_data;

  always @(*) begin
    cache_slot = '0;
    for (int tree = 0; tree < 4; tree++) cache_slot[1][FIRST_NODE / 3 + tree] = tree_slot[tree];
  end

  gbdt_feature_cache #(
    .TREES (TREES)
  ) u_cache (
    .clk         (clk),
    .scan_en     (1'b0),
    .fill_enable (fill_enable),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_byte   (fill_byte),
    .tree_slot   (cache_slot),
    .split_value (split_value[0])
  );

  gbdt_feature_cache_mutant #(
    .TREES (TREES)
  ) u_cache_mutant (
    .clk         (clk),
    .scan_en     (1'b0),
    .fill_enable (fill_enable),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_byte   (fill_byte),
    .tree_slot   (cache_slot),
    .split_value (split_value[1])
  );

  gbdt_hot_tier #(
    .TREES (TREES)
  ) u_hot (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .write_enable  (hot_write),
    .address       (hot_address),
    .write_data    (hot_write_data),
    .read_data     (hot_read_data[0]),
    .split_feature (hot_feature[0]),
    .split_value   (split_value[0]),
    .entry_address (entry_address[0])
  );

  gbdt_hot_tier #(
    .TREES (TREES)
  ) u_hot_mutant (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .write_enable  (hot_write),
    .address       (hot_address),
    .write_data    (hot_write_data),
    .read_data     (hot_read_data[1]),
    .split_feature (hot_feature[1]),
    .split_value   (split_value[1]),
    .entry_address (entry_address[1])
  );

  // --------------------------------------------------------------------------
  // Level-2 entries of lane B equal whenever a tree takes one
  // --------------------------------------------------------------------------

  logic [3:0] walking_before;
  logic [3:0] taking;

  always @(posedge clk) walking_before <= walking;

  assign taking = walking & ~walking_before;

  // Both copies start from the same power-up values
  always @(*) begin
    if (!started) begin
      assume (u_cache.g_lane[1].g_slot[0].g_group[2].stored == u_cache_mutant.g_lane[1].g_slot[0].g_group[2].stored);
      assume (u_cache.g_lane[1].g_slot[1].g_group[2].stored == u_cache_mutant.g_lane[1].g_slot[1].g_group[2].stored);
    end
  end

  for (genvar tree = 0; tree < 4; tree++) begin : g_model
    always @(*) begin
      if (!started) assume (u_hot.g_lane[1].g_tree[8 + tree].decision == u_hot_mutant.g_lane[1].g_tree[8 + tree].decision);
    end

    for (genvar node = 0; node < 3; node++) begin : g_node
      always @(*) begin
        if (!started) assume (u_hot.g_lane[1].g_tree[8 + tree].g_node[node].stored_split
                              == u_hot_mutant.g_lane[1].g_tree[8 + tree].g_node[node].stored_split);
        assert (u_hot.g_lane[1].g_tree[8 + tree].g_node[node].stored_split
                == u_hot_mutant.g_lane[1].g_tree[8 + tree].g_node[node].stored_split);
      end

      if (node != 0) begin : g_child
        always @(*) begin
          if (!started) assume (u_hot.g_lane[1].g_tree[8 + tree].g_node[node].g_child.stored_pointer
                                == u_hot_mutant.g_lane[1].g_tree[8 + tree].g_node[node].g_child.stored_pointer);
          assert (u_hot.g_lane[1].g_tree[8 + tree].g_node[node].g_child.stored_pointer
                  == u_hot_mutant.g_lane[1].g_tree[8 + tree].g_node[node].g_child.stored_pointer);
        end
      end
    end
  end

  always @(*) begin
    if (started) begin
      for (int tree = 0; tree < 4; tree++) begin
        if (taking[tree]) assert (entry_address[0][1][FIRST_NODE / 3 + tree] == entry_address[1][1][FIRST_NODE / 3 + tree]);
      end
    end

`ifndef NO_INVARIANTS
    // Bytes differ only where marked, and slot 0 never differs
    assert (u_cache.g_lane[1].g_slot[0].g_group[2].stored == u_cache_mutant.g_lane[1].g_slot[0].g_group[2].stored);
    for (int node = 0; node < WATCHED; node++) begin
      if (!overwritten[node])
        assert (u_cache.g_lane[1].g_slot[1].g_group[2].stored[node] == u_cache_mutant.g_lane[1].g_slot[1].g_group[2].stored[node]);
    end
`endif
  end
`endif

endmodule
