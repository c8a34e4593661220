// ==========================================================================
// queue_entry.sv  Miss queue against a copy with one entry mutated
// ==========================================================================

module queue_entry #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      push_first,
  input  logic [$clog2(TREES)-1:0]  first_tree,
  input  logic                      push_second,
  input  logic [$clog2(TREES)-1:0]  second_tree
);

  localparam int TREE_W = $clog2(TREES);

  // --------------------------------------------------------------------------
  // Both queues on the same pushes
  // --------------------------------------------------------------------------

  // Each lane pops its queue whenever the head is valid (the replay select of
  // the walk lane), so each copy pops on its own head.
  logic [1:0]             head_valid;
  logic [1:0][TREE_W-1:0] head_tree;

  gbdt_miss_queue #(
    .TREES (TREES)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push_first  (push_first),
    .first_tree  (first_tree),
    .push_second (push_second),
    .second_tree (second_tree),
    .pop         (head_valid[0]),
    .head_valid  (head_valid[0]),
    .head_tree   (head_tree[0])
  );

  gbdt_miss_queue_entry #(
    .TREES (TREES)
  ) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push_first  (push_first),
    .first_tree  (first_tree),
    .push_second (push_second),
    .second_tree (second_tree),
    .pop         (head_valid[1]),
    .head_valid  (head_valid[1]),
    .head_tree   (head_tree[1])
  );

  // --------------------------------------------------------------------------
  // Pushes as the lanes make them
  // --------------------------------------------------------------------------

  // The occupancy proof shows on the walk lanes and arbiters that the count
  // left after a pop plus the cycle's pushes never exceeds two. Without that
  // bound the proof fails.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    else if (rst_n) begin
      assume (32'(u_queue.count) - 32'(head_valid[0]) + 32'(push_first) + 32'(push_second) <= 2);
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs
  // --------------------------------------------------------------------------

  // The lane reads the head only in a replay, so it is compared while valid
  always @(*) begin
    if (started && rst_n) begin
      assert (head_valid[0] == head_valid[1]);
      if (head_valid[0]) assert (head_tree[0] == head_tree[1]);
    end
  end

endmodule
