// ==========================================================================
// gbdt_walk_lane.sv  Walk lane for levels 2 to 5
// ==========================================================================

module gbdt_walk_lane #(
  parameter int TREES      = gbdt_pkg::TREES,
  parameter int MISS_DEPTH = gbdt_pkg::MISS_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      document_written,
  input  logic                      document_slot,

  output logic [TREES-1:0]          tree_slot,
  input  logic [TREES-1:0][9:0]     entry_address,

  output logic                      node_request,
  output logic [1:0]                node_bank,
  output logic [7:0]                node_row,
  input  logic                      node_grant,
  input  logic [3:0]                node_granted,
  input  logic [3:0][31:0]          node_read_data,

  output logic                      store_read_enable,
  output logic [5:0]                store_read_address,
  input  logic [63:0]               store_read_data,

  output logic                      leaf_request,
  output logic [7:0]                leaf_row,
  input  logic                      leaf_grant,
  input  logic                      leaf_granted,
  input  logic [63:0]               leaf_read_data,

  output logic [1:0]                score_ready,
  output logic [1:0][31:0]          score_value,
  input  logic                      release_valid,
  input  logic                      release_slot,

  output logic                      idle
);

  localparam int TREE_W = $clog2(TREES);

  // Trees that share one clock gate on their level and address registers,
  // with fewer in the last group where TREES is not a multiple of four
  localparam int RECORD_GROUP  = 4;
  localparam int RECORD_GROUPS = (TREES + RECORD_GROUP - 1) / RECORD_GROUP;

  localparam int FEATURE_LSB   = gbdt_pkg::REC_FEATURE_LSB;
  localparam int THRESHOLD_LSB = gbdt_pkg::REC_THRESHOLD_LSB;
  localparam int FLAG_BIT      = gbdt_pkg::REC_FLAG_BIT;
  localparam int POINTER_LSB   = gbdt_pkg::REC_POINTER_LSB;

  // Tree states
  localparam logic [2:0] TREE_IDLE   = 3'd0;
  localparam logic [2:0] TREE_HOT    = 3'd1;
  localparam logic [2:0] TREE_READY  = 3'd2;
  localparam logic [2:0] TREE_FLIGHT = 3'd3;
  localparam logic [2:0] TREE_WAIT   = 3'd4;

  // Level 2 is coded 0 and level 5 is coded 3
  localparam logic [1:0] LEVEL_LEAF = 2'd3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [TREES-1:0][2:0]   tree_state;
  logic [TREES-1:0][1:0]   tree_level;
  logic [TREES-1:0][9:0]   tree_address;
  logic [TREES-1:0]        record_load;
  logic [RECORD_GROUPS-1:0]      record_clk;
  logic                          slot_clk;
  logic [1:0][TREES-1:0]   pending;
  logic [1:0]              document_present;
  logic [1:0][31:0]        accumulator;

  logic                    queue_head_valid;
  logic [TREE_W-1:0]       queue_head;
  logic                    replay;

  logic [TREES-1:0]        ready;
  logic [TREE_W-1:0]       round_robin;
  logic                    pick_valid;
  logic [TREE_W-1:0]       pick;
  logic                    issue_valid;
  logic [TREE_W-1:0]       issue_tree;

  logic                    s1_valid;
  logic [TREE_W-1:0]       s1_tree;
  logic                    s1_slot;
  logic [1:0]              s1_level;
  logic [9:0]              s1_address;
  logic                    node_lost;

  logic                    s2_valid;
  logic [TREE_W-1:0]       s2_tree;
  logic                    s2_slot;
  logic [1:0]              s2_level;
  logic [31:0]             node_word;

  logic                    s3_valid;
  logic [TREE_W-1:0]       s3_tree;
  logic                    s3_slot;
  logic [1:0]              s3_level;
  logic [26:0]             s3_record;
  logic                    leaf_lost;

  logic                    s4_valid;
  logic [TREE_W-1:0]       s4_tree;
  logic                    s4_slot;
  logic [1:0]              s4_level;
  logic [2:0]              s4_byte;
  logic [7:0]              s4_threshold;
  logic                    s4_missing_right;
  logic [9:0]              s4_pointer;
  logic [7:0]              feature_value;
  logic [63:0]             leaf_word;
  logic [31:0]             leaf_pair;

  logic                    s5_valid;
  logic [TREE_W-1:0]       s5_tree;
  logic                    s5_slot;
  logic [1:0]              s5_level;
  logic [7:0]              s5_value;
  logic [7:0]              s5_threshold;
  logic                    s5_missing_right;
  logic [9:0]              s5_pointer;
  logic [31:0]             s5_pair;
  logic                    go_right;
  logic [9:0]              next_address;
  logic [31:0]             slot_sum;
  logic [31:0]             left_sum;
  logic [31:0]             right_sum;
  logic                    tree_done;

  // --------------------------------------------------------------------------
  // S0 issue
  // --------------------------------------------------------------------------

  for (genvar tree = 0; tree < TREES; tree++) begin : g_ready
    assign ready[tree] = (tree_state[tree] == TREE_READY);
  end

  // Round robin from the tree after the last one issued
  always_comb begin
    logic upper_found;
    logic lower_found;
    logic [TREE_W-1:0] upper_pick;
    logic [TREE_W-1:0] lower_pick;

    upper_found = 1'b0;
    lower_found = 1'b0;
    upper_pick = '0;
    lower_pick = '0;
    for (int tree = TREES - 1; tree >= 0; tree--) begin
      if (ready[tree]) begin
        lower_found = 1'b1;
        lower_pick = TREE_W'(tree);
        if (TREE_W'(tree) >= round_robin) begin
          upper_found = 1'b1;
          upper_pick = TREE_W'(tree);
        end
      end
    end
    pick_valid = lower_found;
    pick = upper_found ? upper_pick : lower_pick;
  end

  // A waiting step has priority and holds the round robin
  assign replay = queue_head_valid;
  assign issue_valid = replay | pick_valid;
  assign issue_tree = replay ? queue_head : pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end
    else if (!replay && pick_valid) begin
      round_robin <= (pick == TREE_W'(TREES - 1)) ? '0 : pick + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue_valid;
    end
  end

  // State of the issued tree, a select that stays within TREES entries
  logic       issue_slot;
  logic [1:0] issue_level;
  logic [9:0] issue_address;

  always_comb begin
    issue_slot = 1'b0;
    issue_level = '0;
    issue_address = '0;
    for (int tree = 0; tree < TREES; tree++) begin
      if (issue_tree == TREE_W'(tree)) begin
        issue_slot = tree_slot[tree];
        issue_level = tree_level[tree];
        issue_address = tree_address[tree];
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_tree <= issue_tree;
    s1_slot <= issue_slot;
    s1_level <= issue_level;
    s1_address <= issue_address;
  end

  // --------------------------------------------------------------------------
  // S1 arbitrate
  // --------------------------------------------------------------------------

  assign node_request = s1_valid;
  assign node_bank = s1_address[1:0];
  assign node_row = s1_address[9:2];
  assign node_lost = s1_valid & ~node_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid & node_grant;
    end
  end

  always_ff @(posedge clk) begin
    s2_tree <= s1_tree;
    s2_slot <= s1_slot;
    s2_level <= s1_level;
  end

  // --------------------------------------------------------------------------
  // S2 node read
  // --------------------------------------------------------------------------

  // Bank mux selected by the registered grants
  always_comb begin
    node_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      node_word = node_word | (node_read_data[bank] & {32{node_granted[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tree <= s2_tree;
    s3_slot <= s2_slot;
    s3_level <= s2_level;
    s3_record <= node_word[26:0];
  end

  // --------------------------------------------------------------------------
  // S3 feature and leaf request
  // --------------------------------------------------------------------------

  assign store_read_enable = s3_valid;
  assign store_read_address = {s3_slot, s3_record[FEATURE_LSB + 3 +: 5]};

  // The leaf pair index selects the word, its low bit the half
  assign leaf_request = s3_valid & (s3_level == LEVEL_LEAF);
  assign leaf_row = s3_record[POINTER_LSB + 1 +: 8];
  assign leaf_lost = leaf_request & ~leaf_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid & ~leaf_lost;
    end
  end

  always_ff @(posedge clk) begin
    s4_tree <= s3_tree;
    s4_slot <= s3_slot;
    s4_level <= s3_level;
    s4_byte <= s3_record[FEATURE_LSB +: 3];
    s4_threshold <= s3_record[THRESHOLD_LSB +: 8];
    s4_missing_right <= s3_record[FLAG_BIT];
    s4_pointer <= s3_record[POINTER_LSB +: 10];
  end

  // --------------------------------------------------------------------------
  // S4 select
  // --------------------------------------------------------------------------

  assign feature_value = store_read_data[8 * s4_byte +: 8];
  assign leaf_word = leaf_read_data & {64{leaf_granted}};
  assign leaf_pair = s4_pointer[0] ? leaf_word[63:32] : leaf_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_tree <= s4_tree;
    s5_slot <= s4_slot;
    s5_level <= s4_level;
    s5_value <= feature_value;
    s5_threshold <= s4_threshold;
    s5_missing_right <= s4_missing_right;
    s5_pointer <= s4_pointer;
    s5_pair <= leaf_pair;
  end

  // --------------------------------------------------------------------------
  // S5 resolve
  // --------------------------------------------------------------------------

  gbdt_split_compare u_compare (
    .value         (s5_value),
    .threshold     (s5_threshold),
    .missing_right (s5_missing_right),
    .go_right      (go_right)
  );

  assign next_address = s5_pointer + 10'(go_right);
  assign tree_done = s5_valid & (s5_level == LEVEL_LEAF);

  // Both leaves of the pair are added while the compare resolves
  assign slot_sum = accumulator[s5_slot];
  assign left_sum = slot_sum + 32'(signed'(s5_pair[15:0]));
  assign right_sum = slot_sum + 32'(signed'(s5_pair[31:16]));

  // --------------------------------------------------------------------------
  // Tree states
  // --------------------------------------------------------------------------

  logic [TREES-1:0] resolved_tree;

  // A tree waits in idle for its next document, takes the level-2 entry
  // from the hot tier one cycle later and is ready from then on. A step
  // that loses a bank leaves its level and address as they were.
  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    logic issued;
    logic lost;
    logic resolved;

    assign issued = issue_valid & (issue_tree == TREE_W'(tree));
    assign lost = (node_lost & (s1_tree == TREE_W'(tree))) | (leaf_lost & (s3_tree == TREE_W'(tree)));
    assign resolved = s5_valid & (s5_tree == TREE_W'(tree));
    assign resolved_tree[tree] = resolved;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree_state[tree] <= TREE_IDLE;
      end
      else begin
        case (tree_state[tree])
          TREE_IDLE: begin
            if (pending[tree_slot[tree]][tree]) begin
              tree_state[tree] <= TREE_HOT;
            end
          end
          TREE_HOT: begin
            tree_state[tree] <= TREE_READY;
          end
          TREE_READY, TREE_WAIT: begin
            if (issued) begin
              tree_state[tree] <= TREE_FLIGHT;
            end
          end
          TREE_FLIGHT: begin
            if (lost) begin
              tree_state[tree] <= TREE_WAIT;
            end
            else if (resolved && s5_level == LEVEL_LEAF) begin
              tree_state[tree] <= TREE_IDLE;
            end
            else if (resolved) begin
              tree_state[tree] <= TREE_READY;
            end
          end
          default: begin
            tree_state[tree] <= TREE_IDLE;
          end
        endcase
      end
    end

    // The slot turns over when the tree adds its leaf
    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        tree_slot[tree] <= 1'b0;
      end
      else if (tree_state[tree] == TREE_FLIGHT && !lost && resolved && s5_level == LEVEL_LEAF) begin
        tree_slot[tree] <= ~tree_slot[tree];
      end
    end

    assign record_load[tree] = (tree_state[tree] == TREE_HOT) | resolved;

    always_ff @(posedge record_clk[tree / RECORD_GROUP]) begin
      if (tree_state[tree] == TREE_HOT) begin
        tree_level[tree] <= 2'd0;
        tree_address[tree] <= entry_address[tree];
      end
      else if (resolved) begin
        tree_level[tree] <= s5_level + 1'b1;
        tree_address[tree] <= next_address;
      end
    end
  end

  // Tree slots change only when a leaf is added
  gbdt_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (tree_done),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gated_clk  (slot_clk)
  );

  // Each group of trees' level and address registers takes a clock that
  // runs only when one of them loads
  for (genvar group = 0; group < RECORD_GROUPS; group++) begin : g_record_gate
    localparam int FIRST = RECORD_GROUP * group;
    localparam int COUNT = TREES - FIRST < RECORD_GROUP ? TREES - FIRST : RECORD_GROUP;

    gbdt_clock_gate u_gate (
      .clk        (clk),
      .enable     (|record_load[FIRST +: COUNT]),
      .force_open (1'b0),
      .scan_en    (scan_en),
      .gated_clk  (record_clk[group])
    );
  end

  // --------------------------------------------------------------------------
  // Documents and accumulators
  // --------------------------------------------------------------------------

  // A document is pending for a tree from its last beat until the tree has
  // added its leaf. It stays present until its score is released.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic written;
    logic released;
    logic added;

    assign written = document_written & (document_slot == 1'(slot));
    assign released = release_valid & (release_slot == 1'(slot));
    assign added = tree_done & (s5_slot == 1'(slot));

    // The slot's registers load only when a document arrives, a leaf is
    // added or the score leaves, on a clock that stays open in reset
    logic document_clk;

    gbdt_clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (written | released | added),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gated_clk  (document_clk)
    );

    always_ff @(posedge document_clk) begin
      if (!rst_n) begin
        document_present[slot] <= 1'b0;
        pending[slot] <= '0;
      end
      else begin
        if (written) begin
          document_present[slot] <= 1'b1;
          pending[slot] <= '1;
        end
        else if (added) begin
          pending[slot] <= pending[slot] & ~resolved_tree;
        end

        if (released) begin
          document_present[slot] <= 1'b0;
        end
      end
    end

    always_ff @(posedge document_clk) begin
      if (!rst_n) begin
        accumulator[slot] <= '0;
      end
      else if (released) begin
        accumulator[slot] <= '0;
      end
      else if (added) begin
        accumulator[slot] <= go_right ? right_sum : left_sum;
      end
    end

    assign score_ready[slot] = document_present[slot] & ~|pending[slot];
    assign score_value[slot] = accumulator[slot];
  end

  assign idle = ~|document_present & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~s5_valid;

  // --------------------------------------------------------------------------
  // Miss queue
  // --------------------------------------------------------------------------

  // The leaf loser is the older step, so it goes in first
  gbdt_miss_queue #(
    .TREES (TREES),
    .DEPTH (MISS_DEPTH)
  ) u_miss_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (leaf_lost),
    .first_tree  (s3_tree),
    .push_second (node_lost),
    .second_tree (s1_tree),
    .pop         (replay),
    .head_valid  (queue_head_valid),
    .head_tree   (queue_head)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // Checked once a reset has been seen, because the reset stations ahead of
  // a tile start from any state in gate-level runs.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  logic [TREES-1:0] flight;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_flight
    assign flight[tree] = (tree_state[tree] == TREE_FLIGHT);
  end

  // Documents arrive only in free slots and leave only when complete
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    document_written |-> !document_present[document_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    release_valid |-> score_ready[release_slot]);

  // Every tree in flight holds exactly one pipeline stage
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $countones(flight) == 32'(s1_valid) + 32'(s2_valid) + 32'(s3_valid) + 32'(s4_valid) + 32'(s5_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s5_valid |-> tree_state[s5_tree] == TREE_FLIGHT);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    queue_head_valid |-> tree_state[queue_head] == TREE_WAIT);

  // Bank data reaches only a granted step
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s2_valid == |node_granted);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (s4_valid && s4_level == LEVEL_LEAF) == leaf_granted);
`endif

endmodule
