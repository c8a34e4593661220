// ==========================================================================
// gbdt_feature_input.sv  Feature port, feature-store write and cache fill
// ==========================================================================

module gbdt_feature_input #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           feat_valid,
  input  logic                           feat_lane,
  input  logic                           feat_slot,
  input  logic [4:0]                     feat_beat,
  input  logic [63:0]                    feat_data,

  input  logic [3*TREES-1:0][7:0]        split_feature,

  output logic [1:0]                     store_write_enable,
  output logic [5:0]                     store_write_address,
  output logic [63:0]                    store_write_data,

  output logic [3*TREES-1:0]             fill_enable,
  output logic                           fill_lane,
  output logic                           fill_slot,
  output logic [3*TREES-1:0][7:0]        fill_byte,

  output logic [1:0]                     document_written,
  output logic                           document_slot
);

  localparam int         NODES     = 3 * TREES;
  localparam logic [4:0] LAST_BEAT = 5'(gbdt_pkg::BEATS - 1);

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------

  logic        port_valid;
  logic        port_lane;
  logic        port_slot;
  logic [4:0]  port_beat;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= feat_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_lane <= feat_lane;
    port_slot <= feat_slot;
    port_beat <= feat_beat;
    port_data <= feat_data;
  end

  // ------------------------------------------------------------------------
  // Feature-store write
  // ------------------------------------------------------------------------

  // The store of the beat's lane is written at the next edge, which is the
  // last edge that the broadcast latency counts
  assign store_write_enable[0] = port_valid & ~port_lane;
  assign store_write_enable[1] = port_valid & port_lane;
  assign store_write_address = {port_slot, port_beat};
  assign store_write_data = port_data;

  // Last beat of a document
  assign document_written[0] = store_write_enable[0] & (port_beat == LAST_BEAT);
  assign document_written[1] = store_write_enable[1] & (port_beat == LAST_BEAT);
  assign document_slot = port_slot;

  // ------------------------------------------------------------------------
  // Split-feature cache fill
  // ------------------------------------------------------------------------

  // A node takes its byte from the beat that carries its feature. Both
  // lanes hold the same split features, so one set of byte selects serves
  // them. The enables stay low in reset, because the cache has no reset.
  assign fill_lane = port_lane;
  assign fill_slot = port_slot;

  logic [7:0]  byte_used;
  logic [63:0] fill_data;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic [4:0] feature_beat;
    logic [2:0] feature_byte;

    assign feature_beat = split_feature[node][7:3];
    assign feature_byte = split_feature[node][2:0];
    assign fill_enable[node] = rst_n & port_valid & (port_beat == feature_beat);
    assign fill_byte[node] = fill_data[8 * feature_byte +: 8];
  end

  // Operand isolation. A byte reaches the byte selects only in a beat in
  // which some node takes it, since the beat toggles every cycle and each
  // select uses one beat in 32. Nodes that do not fill ignore their byte.
  always_comb begin
    byte_used = '0;
    for (int node = 0; node < NODES; node++) begin
      if (fill_enable[node]) begin
        byte_used[split_feature[node][2:0]] = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_byte
    assign fill_data[8 * index +: 8] = port_data[8 * index +: 8] & {8{byte_used[index]}};
  end

endmodule
