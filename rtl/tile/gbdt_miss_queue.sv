// ==========================================================================
// gbdt_miss_queue.sv  Replay queue of trees that lost a bank
// ==========================================================================

module gbdt_miss_queue #(
  parameter int TREES = gbdt_pkg::TREES,
  parameter int DEPTH = gbdt_pkg::MISS_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      push_first,
  input  logic [$clog2(TREES)-1:0]  first_tree,
  input  logic                      push_second,
  input  logic [$clog2(TREES)-1:0]  second_tree,

  input  logic                      pop,
  output logic                      head_valid,
  output logic [$clog2(TREES)-1:0]  head_tree
);

  localparam int TREE_W  = $clog2(TREES);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // A lane never queues more than two trees, which the occupancy proof
  // shows for the tile's arbiters, so the queue stops there
  logic [DEPTH-1:0][TREE_W-1:0] entry;
  logic [COUNT_W-1:0]           count;
  logic [COUNT_W-1:0]           kept;
  logic [COUNT_W-1:0]           second_index;

  // The head sits in entry 0, and a pop shifts the queue down. The first
  // push (the S3 loser) lands ahead of the second (the S1 loser).
  assign head_valid = (count != '0);
  assign head_tree = entry[0];

  assign kept = count - COUNT_W'(pop);
  assign second_index = kept + COUNT_W'(push_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else begin
      count <= kept + COUNT_W'(push_first) + COUNT_W'(push_second);
    end
  end

  // The entries change only with a push or a pop, so they take a clock of
  // their own that runs only then
  logic entry_clk;

  gbdt_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (push_first | push_second | pop),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (entry_clk)
  );

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [TREE_W-1:0] shifted;

    if (index < DEPTH - 1) begin : g_shift
      assign shifted = pop ? entry[index + 1] : entry[index];
    end
    else begin : g_last
      assign shifted = entry[index];
    end

    always_ff @(posedge entry_clk) begin
      if (push_first && kept == COUNT_W'(index)) begin
        entry[index] <= first_tree;
      end
      else if (push_second && second_index == COUNT_W'(index)) begin
        entry[index] <= second_tree;
      end
      else begin
        entry[index] <= shifted;
      end
    end
  end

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

  // Pop only a queued tree, never overflow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    32'(count) - 32'(pop) + 32'(push_first) + 32'(push_second) <= DEPTH);

  // A tree is queued at most once
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push_first && push_second |-> first_tree != second_tree);

  // One assertion over all entries, which simulates far faster than one
  // assertion an entry
  logic [DEPTH-1:0] first_queued;
  logic [DEPTH-1:0] second_queued;

  for (genvar index = 0; index < DEPTH; index++) begin : g_queued
    assign first_queued[index] = (COUNT_W'(index) < count) & (entry[index] == first_tree);
    assign second_queued[index] = (COUNT_W'(index) < count) & (entry[index] == second_tree);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push_first |-> !(|first_queued));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push_second |-> !(|second_queued));
`endif

endmodule
