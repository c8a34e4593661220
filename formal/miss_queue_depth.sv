// ==========================================================================
// miss_queue_depth.sv  Occupancy bound of the walk lanes' miss queues
// ==========================================================================

module miss_queue_depth #(
  parameter int TREES = gbdt_pkg::TREES,
  parameter int DEPTH = 2,
  parameter int BOUND = DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      document_written,
  input  logic                            document_slot,
  input  logic [1:0][TREES-1:0][9:0]      entry_address,
  input  logic [3:0][31:0]                node_read_data,
  input  logic [1:0][63:0]                store_read_data,
  input  logic [63:0]                     leaf_read_data,
  input  logic [1:0]                      release_valid,
  input  logic                            release_slot,

  input  logic [3:0]                      node_load_request,
  input  logic                            leaf_load_request
);

  // --------------------------------------------------------------------------
  // Lanes and arbiters, wired as in the tile
  // --------------------------------------------------------------------------

  logic [1:0]            node_request;
  logic [1:0][1:0]       node_bank;
  logic [1:0][7:0]       node_row;
  logic [1:0]            node_grant;
  logic [1:0][3:0]       node_granted;
  logic [1:0]            leaf_request;
  logic [1:0][7:0]       leaf_row;
  logic [1:0]            leaf_grant;
  logic [1:0]            leaf_granted;
  logic [3:0][1:0]       bank_grant;
  logic [3:0][1:0]       bank_request;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [TREES-1:0]    tree_slot;
    logic                store_read_enable;
    logic [5:0]          store_read_address;
    logic [1:0]          score_ready;
    logic [1:0][31:0]    score_value;
    logic                idle;

    gbdt_walk_lane #(
      .TREES      (TREES),
      .MISS_DEPTH (DEPTH)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .document_written   (document_written[lane]),
      .document_slot      (document_slot),
      .tree_slot          (tree_slot),
      .entry_address      (entry_address[lane]),
      .node_request       (node_request[lane]),
      .node_bank          (node_bank[lane]),
      .node_row           (node_row[lane]),
      .node_grant         (node_grant[lane]),
      .node_granted       (node_granted[lane]),
      .node_read_data     (node_read_data),
      .store_read_enable  (store_read_enable),
      .store_read_address (store_read_address),
      .store_read_data    (store_read_data[lane]),
      .leaf_request       (leaf_request[lane]),
      .leaf_row           (leaf_row[lane]),
      .leaf_grant         (leaf_grant[lane]),
      .leaf_granted       (leaf_granted[lane]),
      .leaf_read_data     (leaf_read_data),
      .score_ready        (score_ready),
      .score_value        (score_value),
      .release_valid      (release_valid[lane]),
      .release_slot       (release_slot),
      .idle               (idle)
    );

    assign node_grant[lane] = bank_grant[node_bank[lane]][lane];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        granted_load;

    assign bank_request[bank][0] = node_request[0] & (node_bank[0] == 2'(bank));
    assign bank_request[bank][1] = node_request[1] & (node_bank[1] == 2'(bank));

    gbdt_bank_arbiter #(
      .ROW_W  (8),
      .DATA_W (32)
    ) u_arbiter (
      .clk             (clk),
      .rst_n           (rst_n),
      .request_a       (bank_request[bank][0]),
      .row_a           (node_row[0]),
      .request_b       (bank_request[bank][1]),
      .row_b           (node_row[1]),
      .request_load    (node_load_request[bank]),
      .write_load      (1'b0),
      .row_load        (8'd0),
      .write_data_load (32'd0),
      .grant_a         (bank_grant[bank][0]),
      .grant_b         (bank_grant[bank][1]),
      .granted_a       (node_granted[0][bank]),
      .granted_b       (node_granted[1][bank]),
      .granted_load    (granted_load),
      .chip_enable     (chip_enable),
      .write_enable    (write_enable),
      .address         (address),
      .write_data      (write_data)
    );
  end

  logic        leaf_chip_enable;
  logic        leaf_write_enable;
  logic [7:0]  leaf_address;
  logic [63:0] leaf_write_data;
  logic        leaf_granted_load;

  gbdt_bank_arbiter #(
    .ROW_W  (8),
    .DATA_W (64)
  ) u_leaf_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_a       (leaf_request[0]),
    .row_a           (leaf_row[0]),
    .request_b       (leaf_request[1]),
    .row_b           (leaf_row[1]),
    .request_load    (leaf_load_request),
    .write_load      (1'b0),
    .row_load        (8'd0),
    .write_data_load (64'd0),
    .grant_a         (leaf_grant[0]),
    .grant_b         (leaf_grant[1]),
    .granted_a       (leaf_granted[0]),
    .granted_b       (leaf_granted[1]),
    .granted_load    (leaf_granted_load),
    .chip_enable     (leaf_chip_enable),
    .write_enable    (leaf_write_enable),
    .address         (leaf_address),
    .write_data      (leaf_write_data)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Starts in reset. Model accesses may come at any time, but never meet a
  // lane request at the same bank, which the top's load rule ensures.
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
    for (int bank = 0; bank < 4; bank++)
      if (node_load_request[bank]) assume (bank_request[bank] == 2'b00);
    if (leaf_load_request) assume (leaf_request == 2'b00);
  end

  // --------------------------------------------------------------------------
  // Bound
  // --------------------------------------------------------------------------

  // No push finds its queue full: the count left after the pop, plus the
  // pushes, stays within the queue
  logic [1:0][31:0] next_count;

  for (genvar lane = 0; lane < 2; lane++) begin : g_next
    assign next_count[lane] = 32'(g_lane[lane].u_lane.u_miss_queue.count)
                            - 32'(g_lane[lane].u_lane.u_miss_queue.pop)
                            + 32'(g_lane[lane].u_lane.u_miss_queue.push_first)
                            + 32'(g_lane[lane].u_lane.u_miss_queue.push_second);
  end

  always @(*) begin
    if (started && rst_n) begin
      assert (next_count[0] <= BOUND);
      assert (next_count[1] <= BOUND);
    end
  end

endmodule
