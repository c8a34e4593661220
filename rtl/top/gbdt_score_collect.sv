// ==========================================================================
// gbdt_score_collect.sv  Partial score FIFOs and in-order pop
// ==========================================================================

module gbdt_score_collect (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           score_valid,
  input  logic [7:0][31:0]     score_data,
  input  logic [7:0]           load_rvalid,
  input  logic [7:0][63:0]     load_rdata,
  input  logic                 result_taken,
  output logic                 pop,
  output logic [7:0][31:0]     pop_score,
  output logic                 readback_valid,
  output logic [63:0]          readback_data
);

  // --------------------------------------------------------------------------
  // Return stations
  // --------------------------------------------------------------------------

  logic [3:0][1:0]       station_score_valid;
  logic [3:0][1:0][31:0] station_score_data;
  logic [3:0]            station_rvalid;
  logic [3:0][63:0]      station_rdata;

  for (genvar c = 0; c < 4; c++) begin : g_column
    gbdt_return_station u_station (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .score_valid         ({score_valid[c+4], score_valid[c]}),
      .score_data          ({score_data[c+4], score_data[c]}),
      .load_rvalid         ({load_rvalid[c+4], load_rvalid[c]}),
      .load_rdata          ({load_rdata[c+4], load_rdata[c]}),
      .station_score_valid (station_score_valid[c]),
      .station_score_data  (station_score_data[c]),
      .station_rvalid      (station_rvalid[c]),
      .station_rdata       (station_rdata[c])
    );
  end

  assign readback_valid = |station_rvalid;
  assign readback_data  = station_rdata[0] | station_rdata[1] | station_rdata[2] | station_rdata[3];

  // --------------------------------------------------------------------------
  // Score FIFOs
  // --------------------------------------------------------------------------

  // Each tile holds at most one score for each of the four slots, so four
  // entries never overflow.
  logic [7:0] score_ready;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    gbdt_reg_fifo #(
      .WIDTH (32)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (station_score_valid[t%4][t/4]),
      .push_data (station_score_data[t%4][t/4]),
      .pop       (pop),
      .head      (pop_score[t]),
      .not_empty (score_ready[t])
    );
  end

  // --------------------------------------------------------------------------
  // Pop and result credit
  // --------------------------------------------------------------------------

  // The output buffer holds two results. A pop takes a credit and a result
  // leaving on m_axis_ returns it, so the reduction never has to stall.
  logic [1:0] outstanding_q;

  assign pop = (&score_ready) & (outstanding_q != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 2'd0;
    end else begin
      outstanding_q <= outstanding_q + {1'b0, pop} - {1'b0, result_taken};
    end
  end

endmodule
