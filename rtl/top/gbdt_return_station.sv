// ==========================================================================
// gbdt_return_station.sv  Column register for scores and read-back
// ==========================================================================

module gbdt_return_station (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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

  // Scores load only with a valid score
  logic score_clk;

  gbdt_clock_gate u_score_gate (
    .clk        (clk),
    .enable     (|score_valid),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (score_clk)
  );

  always_ff @(posedge score_clk) begin
    station_score_data <= score_data;
  end

  // The four columns' read data are ORed, so a station must hold zero
  // whenever it has no read. Its gate therefore stays open for the cycle
  // after a read, while station_rvalid is set, which loads the zero, and
  // during reset, which clears the register from power-up.
  logic rdata_clk;

  gbdt_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     ((|load_rvalid) | station_rvalid),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    station_rdata <= ({64{load_rvalid[0]}} & load_rdata[0]) | ({64{load_rvalid[1]}} & load_rdata[1]);
  end

endmodule
