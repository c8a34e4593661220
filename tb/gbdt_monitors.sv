// ==========================================================================
// gbdt_monitors.sv  Coverage counts and SRAM clock checks inside tiles
// ==========================================================================
// Bound into the design's modules for the monitored bench run only. The
// sign-off bench never reads this file, because it may look at ports alone.

// --------------------------------------------------------------------------
// Count lines
// --------------------------------------------------------------------------

package gbdt_monitor_pkg;

  // Host path below the bench top, from a bound monitor's own path
  function automatic string host_path(input string monitor);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int index = 0; index < monitor.len(); index++) begin
      if (monitor[index] == ".") begin
        if (first < 0) first = index;
        last = index;
      end
    end
    return monitor.substr(first + 1, last - 1);
  endfunction

endpackage

// --------------------------------------------------------------------------
// SRAM clock pin
// --------------------------------------------------------------------------

module gbdt_clock_pin_monitor #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic scan_en,
  input logic pin,
  input logic access
);

  timeunit 1ns;
  timeprecision 1ps;

  string   host;
  int      rises = 0;
  int      stray = 0;
  int      edges = 0;
  int      faults = 0;
  logic    expected = 1'b0;
  bit      armed = 1'b0;
  bit      functional = 1'b0;
  realtime edge_time = 0.0;

  initial host = gbdt_monitor_pkg::host_path($sformatf("%m"));

  // A rise while clk is low belongs to no edge
  always @(posedge pin) begin
    if (clk === 1'b1) rises++;
    else stray++;
  end

  always @(posedge clk) begin
    functional = (scan_en === 1'b0);
    edge_time = $realtime;
  end

  // The access inputs change only after rising edges, so their value at a
  // falling edge is the one that the next rising edge samples.
  always @(negedge clk) begin
    if (armed && functional) begin
      edges++;
      if (rises != int'(expected === 1'b1) || stray != 0) begin
        faults++;
        $error("SRAM clock: %s.%s rose %0d times (%0d outside clk high) at the clk edge of %0.3f ns, access input %b",
               host, PIN, rises, stray, edge_time, expected);
      end
    end
    expected = access;
    rises = 0;
    stray = 0;
    armed = 1'b1;
  end

  final $display("MONITOR SRAM_EDGES %s.%s %0d", host, PIN, edges);

endmodule

// --------------------------------------------------------------------------
// Miss queue: Q2, Q2D and Q2N
// --------------------------------------------------------------------------

module gbdt_queue_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       push_first,
  input logic       push_second,
  input logic [7:0] second_index,
  input logic [7:0] second_tree,
  input logic [7:0] second_entry
);

  timeunit 1ns;
  timeprecision 1ps;

  string host;
  int    second_push = 0;
  int    double_push = 0;
  int    new_tree = 0;

  initial host = gbdt_monitor_pkg::host_path($sformatf("%m"));

  // The S1 loser is written at second_index, which already counts a pop
  // and an S3 loser of the same cycle, so index 1 is the second entry. A
  // lost write there shows only when entry 1 held another tree (Q2N).
  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && push_second === 1'b1 && second_index == 8'd1) begin
      second_push++;
      if (push_first === 1'b1) double_push++;
      if (second_entry != second_tree) new_tree++;
    end
  end

  final begin
    $display("MONITOR Q2 %s %0d", host, second_push);
    $display("MONITOR Q2D %s %0d", host, double_push);
    $display("MONITOR Q2N %s %0d", host, new_tree);
  end

endmodule

// --------------------------------------------------------------------------
// Feature store: SW
// --------------------------------------------------------------------------

module gbdt_store_monitor (
  input logic       clk,
  input logic       scan_en,
  input logic       read_enable,
  input logic [5:0] read_address,
  input logic       write_enable,
  input logic [5:0] write_address
);

  timeunit 1ns;
  timeprecision 1ps;

  string      host;
  int         same_word = 0;
  bit         read_before = 1'b0;
  bit         written = 1'b0;
  logic [5:0] last_address;

  initial host = gbdt_monitor_pkg::host_path($sformatf("%m"));

  // A read is an edge with the macro's read enable high. Only the port's
  // own previous read counts, since the output holds that word, and only
  // while nothing was written to it since. A write at the read's own edge
  // counts as written, to stay on the safe side.
  always @(posedge clk) begin
    logic write_now;
    write_now = (scan_en === 1'b0 && write_enable === 1'b1);
    if (write_now && write_address == last_address) written = 1'b1;
    if (scan_en === 1'b0 && read_enable === 1'b1) begin
      if (read_before && read_address == last_address && !written) same_word++;
      last_address = read_address;
      read_before = 1'b1;
      written = write_now && write_address == read_address;
    end
  end

  final $display("MONITOR SW %s %0d", host, same_word);

endmodule

// --------------------------------------------------------------------------
// Split-feature cache: F1L and F1R
// --------------------------------------------------------------------------

module gbdt_cache_monitor #(
  parameter int TREES = 16
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic [3*TREES-1:0]         fill_enable,
  input logic                       fill_lane,
  input logic                       fill_slot,
  input logic [TREES-1:0][2:0]      lane_b_state,
  input logic [TREES-1:0]           lane_b_slot,
  input logic [1:0][TREES-1:0]      lane_b_pending
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int         NODES       = 3 * TREES;
  localparam int         GROUP_NODES = 12;
  localparam int         GROUP_TREES = GROUP_NODES / 3;
  localparam int         GROUPS      = (NODES + GROUP_NODES - 1) / GROUP_NODES;
  localparam logic [2:0] TREE_IDLE   = 3'd0;

  string            host;
  int               fill_beside = 0;
  int               foreign_read = 0;
  logic [NODES-1:0] foreign = '0;

  initial host = gbdt_monitor_pkg::host_path($sformatf("%m"));

  always @(posedge clk) begin
    logic                          lane_a_fill;
    logic                          lane_b_fill;
    logic                          beside;
    logic [GROUPS*GROUP_NODES-1:0] group_fill;
    logic [GROUPS*GROUP_TREES-1:0] group_pending;

    lane_a_fill = (rst_n === 1'b1) && fill_lane === 1'b0 && fill_slot === 1'b1;
    lane_b_fill = (rst_n === 1'b1) && fill_lane === 1'b1 && fill_slot === 1'b1;

    // F1L: a lane A slot 1 fill of a group whose lane B trees still owe a
    // leaf to their slot 1 document. A tree count that is not a multiple of
    // four leaves a shorter last group, which is padded with zeros here.
    group_fill = '0;
    group_fill[NODES-1:0] = fill_enable;
    group_pending = '0;
    group_pending[TREES-1:0] = lane_b_pending[1];
    beside = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (lane_a_fill && |group_fill[GROUP_NODES * group +: GROUP_NODES]
          && |group_pending[GROUP_TREES * group +: GROUP_TREES]) begin
        beside = 1'b1;
      end
    end
    if (beside) fill_beside++;

    // F1R: the hot tier registers its compares at every edge and the lane
    // takes the entry in TREE_HOT, so a tree reads its cache bytes in the
    // last cycle that it is idle with its document pending. The bytes of
    // this cycle's fills are written at this edge and are not read yet.
    if (rst_n === 1'b1) begin
      for (int tree = 0; tree < TREES; tree++) begin
        if (lane_b_state[tree] == TREE_IDLE && lane_b_slot[tree] === 1'b1
            && lane_b_pending[1][tree] === 1'b1 && |foreign[3 * tree +: 3]) begin
          foreign_read++;
        end
      end
    end

    // A lane A slot 1 fill marks the node's lane B slot 1 byte foreign
    // until lane B fills that node for slot 1 again
    for (int node = 0; node < NODES; node++) begin
      if (fill_enable[node] === 1'b1) begin
        if (lane_a_fill) foreign[node] = 1'b1;
        if (lane_b_fill) foreign[node] = 1'b0;
      end
    end
  end

  final begin
    $display("MONITOR F1L %s %0d", host, fill_beside);
    $display("MONITOR F1R %s %0d", host, foreign_read);
  end

endmodule

// --------------------------------------------------------------------------
// Walk lane: slot rules
// --------------------------------------------------------------------------

module gbdt_slot_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       document_written,
  input logic       document_slot,
  input logic [1:0] document_present,
  input logic       release_valid,
  input logic       release_slot,
  input logic [1:0] score_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  string host;
  int    writes = 0;
  int    releases = 0;

  initial host = gbdt_monitor_pkg::host_path($sformatf("%m"));

  // Rules that the proof of the slot registers takes from the top's
  // admission and the tile's score output
  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      if (document_written === 1'b1) begin
        writes++;
        if (document_present[document_slot] !== 1'b0)
          $error("slot rule: %s wrote a document into slot %0d, which holds one", host, document_slot);
      end
      if (release_valid === 1'b1) begin
        releases++;
        if (score_ready[release_slot] !== 1'b1)
          $error("slot rule: %s released slot %0d before its score was ready", host, release_slot);
      end
    end
  end

  final begin
    $display("MONITOR WRITES %s %0d", host, writes);
    $display("MONITOR RELEASES %s %0d", host, releases);
  end

endmodule

// --------------------------------------------------------------------------
// Binds
// --------------------------------------------------------------------------

bind gbdt_node_ram gbdt_clock_pin_monitor #(.PIN("u_macro.clk")) u_clock_monitor (
  .clk     (clk),
  .scan_en (scan_en),
  .pin     (u_macro.clk),
  .access  (u_macro.ce_in)
);

bind gbdt_leaf_ram gbdt_clock_pin_monitor #(.PIN("u_macro.clk")) u_clock_monitor (
  .clk     (clk),
  .scan_en (scan_en),
  .pin     (u_macro.clk),
  .access  (u_macro.ce_in)
);

bind gbdt_feature_store gbdt_clock_pin_monitor #(.PIN("u_macro.rclk")) u_read_clock_monitor (
  .clk     (clk),
  .scan_en (scan_en),
  .pin     (u_macro.rclk),
  .access  (u_macro.ren_in)
);

bind gbdt_feature_store gbdt_clock_pin_monitor #(.PIN("u_macro.wclk")) u_write_clock_monitor (
  .clk     (clk),
  .scan_en (scan_en),
  .pin     (u_macro.wclk),
  .access  (u_macro.wen_in)
);

bind gbdt_feature_store gbdt_store_monitor u_store_monitor (
  .clk           (clk),
  .scan_en       (scan_en),
  .read_enable   (u_macro.ren_in),
  .read_address  (read_address),
  .write_enable  (u_macro.wen_in),
  .write_address (write_address)
);

bind gbdt_miss_queue gbdt_queue_monitor u_queue_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .push_first   (push_first),
  .push_second  (push_second),
  .second_index (8'(second_index)),
  .second_tree  (8'(second_tree)),
  .second_entry (8'(entry[1]))
);

bind gbdt_tile gbdt_cache_monitor #(.TREES(TREES)) u_cache_monitor (
  .clk            (clk),
  .rst_n          (reset_n),
  .fill_enable    (fill_enable),
  .fill_lane      (fill_lane),
  .fill_slot      (fill_slot),
  .lane_b_state   (u_lane_b.tree_state),
  .lane_b_slot    (tree_slot[1]),
  .lane_b_pending (u_lane_b.pending)
);

bind gbdt_walk_lane gbdt_slot_monitor u_slot_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .scan_en          (scan_en),
  .document_written (document_written),
  .document_slot    (document_slot),
  .document_present (document_present),
  .release_valid    (release_valid),
  .release_slot     (release_slot),
  .score_ready      (score_ready)
);
