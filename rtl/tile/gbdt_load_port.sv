// ==========================================================================
// gbdt_load_port.sv  Model writes and read-back from the load bus
// ==========================================================================

module gbdt_load_port (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             load_valid,
  input  logic                             load_write,
  input  logic [1:0]                       load_space,
  input  logic [gbdt_pkg::NODE_ADDR_W-1:0] load_addr,
  input  logic [63:0]                      load_wdata,
  output logic                             load_rvalid,
  output logic [63:0]                      load_rdata,

  output logic                             node_request,
  output logic                             node_write,
  output logic [1:0]                       node_bank,
  output logic [7:0]                       node_row,
  output logic [31:0]                      node_write_data,
  input  logic [3:0]                       node_granted,
  input  logic [3:0][31:0]                 node_read_data,

  output logic                             leaf_request,
  output logic                             leaf_write,
  output logic [7:0]                       leaf_row,
  output logic [63:0]                      leaf_write_data,
  input  logic                             leaf_granted,
  input  logic [63:0]                      leaf_read_data,

  output logic                             hot_write,
  output logic [5:0]                       hot_address,
  output logic [26:0]                      hot_write_data,
  input  logic [26:0]                      hot_read_data
);

  localparam int REC_W = gbdt_pkg::REC_W;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic        port_write;
  logic [1:0]  port_space;
  logic [9:0]  port_address;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= load_valid;
    end
  end

  // The port fields load only with a transfer, on a clock of their own
  logic port_clk;

  gbdt_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (load_valid),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (load_valid) begin
      port_write <= load_write;
      port_space <= load_space;
      port_address <= load_addr;
      port_data <= load_wdata;
    end
  end

  // Unused record bits are written as zero
  assign node_request = port_valid & (port_space == gbdt_pkg::SPACE_NODE);
  assign node_write = port_write;
  assign node_bank = port_address[1:0];
  assign node_row = port_address[9:2];
  assign node_write_data = 32'(port_data[REC_W-1:0]);

  assign leaf_request = port_valid & (port_space == gbdt_pkg::SPACE_LEAF);
  assign leaf_write = port_write;
  assign leaf_row = port_address[gbdt_pkg::LEAF_WORD_W-1:0];
  assign leaf_write_data = port_data;

  assign hot_write = port_valid & port_write & (port_space == gbdt_pkg::SPACE_HOT);
  assign hot_address = port_address[5:0];
  assign hot_write_data = port_data[REC_W-1:0];

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [1:0]  read_space;
  logic [26:0] read_hot;
  logic [31:0] node_word;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_start;
    end
  end

  // The read-back fields load only with a read, on a clock of their own
  logic read_start;
  logic read_clk;

  assign read_start = port_valid & ~port_write;

  gbdt_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_start),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_start) begin
      read_space <= port_space;
      read_hot <= hot_read_data;
    end
  end

  // Bank mux selected by the registered grants
  always_comb begin
    node_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      node_word = node_word | (node_read_data[bank] & {32{node_granted[bank]}});
    end
  end

  always_comb begin
    case (read_space)
      gbdt_pkg::SPACE_NODE: read_word = 64'(node_word[REC_W-1:0]);
      gbdt_pkg::SPACE_LEAF: read_word = leaf_read_data & {64{leaf_granted}};
      gbdt_pkg::SPACE_HOT:  read_word = 64'(read_hot);
      default:              read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_rvalid <= 1'b0;
    end
    else begin
      load_rvalid <= read_valid;
    end
  end

  logic rdata_clk;

  gbdt_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read_valid),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_valid) begin
      load_rdata <= read_word;
    end
  end

endmodule
