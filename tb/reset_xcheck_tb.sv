// ==========================================================================
// reset_xcheck_tb.sv  Four-state reset check of scorer and tile
// ==========================================================================

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  localparam realtime CLK_HALF   = 0.4715ns;
  localparam realtime PCLK_HALF  = 5.0ns;
  localparam realtime RESET_LOW  = 40.0ns;
  localparam int      CLK_CYCLES = 600;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #CLK_HALF  clk  = ~clk;
  always #PCLK_HALF pclk = ~pclk;

  // Both resets are low from time 0 and rise between edges of both clocks
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // m_axis_tready is low for the first half of the check, so a result
  // register that holds its value under back-pressure keeps an unknown
  logic m_axis_tready = 1'b0;

  // ------------------------------------------------------------------------
  // Scorer, inputs idle
  // ------------------------------------------------------------------------

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [9:0]  scan_out;

  gbdt_scorer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Tile alone, from its own reset
  // ------------------------------------------------------------------------

  wire        tile_load_rvalid;
  wire [63:0] tile_load_rdata;
  wire        tile_score_valid;
  wire [31:0] tile_score_data;
  wire        tile_scan_out;

  gbdt_tile tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .feat_valid  (1'b0),
    .feat_lane   (1'b0),
    .feat_slot   (1'b0),
    .feat_beat   (5'd0),
    .feat_data   (64'd0),
    .load_valid  (1'b0),
    .load_write  (1'b0),
    .load_space  (2'd0),
    .load_addr   ('0),
    .load_wdata  (64'd0),
    .load_rvalid (tile_load_rvalid),
    .load_rdata  (tile_load_rdata),
    .score_valid (tile_score_valid),
    .score_data  (tile_score_data),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (tile_scan_out)
  );

  // ------------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------------

  // The placed tiles' outputs are read through the hierarchy, because they
  // come out of reset through the broadcast stations, not from rst_n.
  logic [7:0] placed_score_valid;
  logic [7:0] placed_load_rvalid;

  assign placed_score_valid = {dut.u_tile_7.score_valid, dut.u_tile_6.score_valid,
                               dut.u_tile_5.score_valid, dut.u_tile_4.score_valid,
                               dut.u_tile_3.score_valid, dut.u_tile_2.score_valid,
                               dut.u_tile_1.score_valid, dut.u_tile_0.score_valid};
  assign placed_load_rvalid = {dut.u_tile_7.load_rvalid, dut.u_tile_6.load_rvalid,
                               dut.u_tile_5.load_rvalid, dut.u_tile_4.load_rvalid,
                               dut.u_tile_3.load_rvalid, dut.u_tile_2.load_rvalid,
                               dut.u_tile_1.load_rvalid, dut.u_tile_0.load_rvalid};

  int unknown_count = 0;
  int busy_count    = 0;
  int clk_checks    = 0;
  int pclk_checks   = 0;
  bit checking      = 1'b0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("%s is %b at %0t ps after reset", name, value, $realtime);
      end
    end
  endtask

  // With every input idle no document, score or read may appear
  task automatic expect_idle(input string name, input logic [7:0] value);
    if (!$isunknown(value) && value != '0) begin
      busy_count++;
      if (busy_count <= 20) begin
        $error("%s is %b at %0t ps with idle inputs", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("u_tile_*.score_valid", placed_score_valid);
      expect_known("u_tile_*.load_rvalid", placed_load_rvalid);
      expect_known("tile score_valid", tile_score_valid);
      expect_known("tile load_rvalid", tile_load_rvalid);
      expect_idle("s_axis_tready", s_axis_tready);
      expect_idle("m_axis_tvalid", m_axis_tvalid);
      expect_idle("u_tile_*.score_valid", placed_score_valid);
      expect_idle("u_tile_*.load_rvalid", placed_load_rvalid);
      expect_idle("tile score_valid", tile_score_valid);
      expect_idle("tile load_rvalid", tile_load_rvalid);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checks++;
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_idle("apb_pready", apb_pready);
      expect_idle("apb_pslverr", apb_pslverr);
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    #(RESET_LOW + 0.2ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    repeat (CLK_CYCLES / 2) @(posedge clk);
    m_axis_tready <= 1'b1;
    repeat (CLK_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if (clk_checks < CLK_CYCLES || pclk_checks < CLK_CYCLES / 11) begin
      $fatal(1, "RESET XCHECK FAIL: only %0d clk and %0d pclk checks ran", clk_checks, pclk_checks);
    end
    if (unknown_count != 0 || busy_count != 0) begin
      $fatal(1, "RESET XCHECK FAIL: %0d unknown and %0d busy control outputs in %0d clk and %0d pclk cycles",
             unknown_count, busy_count, clk_checks, pclk_checks);
    end
    $display("RESET XCHECK PASS: control outputs known and idle for %0d clk and %0d pclk cycles after reset",
             clk_checks, pclk_checks);
    $finish;
  end

endmodule
