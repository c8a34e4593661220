// ==========================================================================
// gbdt_loader.sv  Model access sequencer on the tile load bus
// ==========================================================================

module gbdt_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [2:0]  tile,
  input  logic [1:0]  space,
  input  logic [9:0]  address,
  input  logic [63:0] wdata,
  output logic        ready,
  output logic        read_done,
  output logic [63:0] read_data,
  input  logic        readback_valid,
  input  logic [63:0] readback_data,
  output logic [7:0]  load_valid,
  output logic        load_write,
  output logic [1:0]  load_space,
  output logic [9:0]  load_addr,
  output logic [63:0] load_wdata
);

  // A tile takes one access every 16 cycles at most, counted from the
  // load_valid cycle.
  localparam logic [3:0] SPACING = 4'd15;

  logic [3:0] gap_q;
  logic       reading_q;

  assign ready = (gap_q == 4'd0) & !reading_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 8'd0;
      gap_q      <= 4'd0;
      reading_q  <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      load_valid <= {7'd0, start} << tile;
      gap_q      <= start ? SPACING : gap_q - {3'd0, gap_q != 4'd0};
      reading_q  <= start ? !write : reading_q & !readback_valid;
      read_done  <= reading_q & readback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_write <= write;
      load_space <= space;
      load_addr  <= address;
      load_wdata <= wdata;
    end
    if (reading_q & readback_valid) begin
      read_data <= readback_data;
    end
  end

endmodule
