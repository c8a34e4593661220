// ==========================================================================
// gbdt_return_station.sv  Column register for scores and read-back
// ==========================================================================

module gbdt_return_station (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           score_valid,
  input  logic [1:0][31:0]     score_data,
  input  logic [1:0]           load_rvalid,
  input  logic [1:0][63:0]     load_rdata,
  output logic [1:0]           station_score_valid,
  output logic [1:0][31:0]     station_score_data,
  output logic                 station_rvalid,
  output logic [63:0]          station_rdata
);

  // Only the addressed tile answers a read, so the column merges its two
  // tiles before the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_score_valid <= 2'd0;
      station_rvalid      <= 1'b0;
    end else begin
      station_score_valid <= score_valid;
      station_rvalid      <= |load_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    station_score_data <= score_data;
    station_rdata      <= ({64{load_rvalid[0]}} & load_rdata[0]) | ({64{load_rvalid[1]}} & load_rdata[1]);
  end

endmodule
