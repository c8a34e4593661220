// ==========================================================================
// miss_queue_reach.sv  Occupancy witness of the miss queues
// ==========================================================================

module miss_queue_reach #(
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 document_written,
  input  logic                       document_slot,
  input  logic [1:0][15:0][9:0]      entry_address,
  input  logic [3:0][31:0]           node_read_data,
  input  logic [1:0][63:0]           store_read_data,
  input  logic [63:0]                leaf_read_data,
  input  logic [1:0]                 release_valid,
  input  logic                       release_slot,

  output logic [1:0][1:0]            count,
  output logic [1:0][1:0]            document_present,
  output logic [1:0][1:0]            score_ready
);

  // The proof's harness, without model accesses
  miss_queue_depth #(
    .DEPTH (DEPTH)
  ) u_depth (
    .clk               (clk),
    .rst_n             (rst_n),
    .document_written  (document_written),
    .document_slot     (document_slot),
    .entry_address     (entry_address),
    .node_read_data    (node_read_data),
    .store_read_data   (store_read_data),
    .leaf_read_data    (leaf_read_data),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .node_load_request (4'd0),
    .leaf_load_request (1'b0)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign count[lane] = 2'(u_depth.g_lane[lane].u_lane.u_miss_queue.count);
    assign document_present[lane] = u_depth.g_lane[lane].u_lane.document_present;
    assign score_ready[lane] = u_depth.g_lane[lane].u_lane.score_ready;
  end

endmodule
