// ==========================================================================
// gbdt_scorer.sv  Scorer top, eight tiles with stream and APB logic
// ==========================================================================

// The top's own synthesis places the hardened tile, a cell built at the
// package's tree count that takes no parameter, so TREES must match it there.
`ifdef GBDT_TILE_CELL
`define GBDT_TILE_TREES
`else
`define GBDT_TILE_TREES #(.TREES (TREES))
`endif

module gbdt_scorer #(
  parameter int TREES = gbdt_pkg::TREES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic             core_released;
  logic             core_rst_n;
  logic             apb_clk_rst_n;
  logic             apb_pclk_rst_n;

  logic             enable_next;
  logic             input_idle;
  logic             frame_error;
  logic             feat_valid;
  logic             feat_lane;
  logic             feat_slot;
  logic [4:0]       feat_beat;
  logic [63:0]      feat_data;
  logic [15:0]      result_tag;
  logic             result_error;

  logic             score_pop;
  logic [7:0][31:0] pop_score;
  logic             result_valid;
  logic [48:0]      result_data;
  logic             reduction_busy;
  logic             result_taken;
  logic             result_held;

  logic             request;
  logic [9:0]       request_addr;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_rdata;
  logic             response_error;

  logic             loader_ready;
  logic             loader_start;
  logic             loader_write;
  logic [2:0]       loader_tile;
  logic [1:0]       loader_space;
  logic [9:0]       loader_address;
  logic [63:0]      loader_wdata;
  logic             loader_read_done;
  logic [63:0]      loader_read_data;
  logic             readback_valid;
  logic [63:0]      readback_data;
  logic [7:0]       load_valid;
  logic             load_write;
  logic [1:0]       load_space;
  logic [9:0]       load_addr;
  logic [63:0]      load_wdata;

  logic [7:0]       tile_rst_n;
  logic [7:0]       tile_feat_valid;
  logic [7:0]       tile_feat_lane;
  logic [7:0]       tile_feat_slot;
  logic [7:0][4:0]  tile_feat_beat;
  logic [7:0][63:0] tile_feat_data;
  logic [7:0]       tile_load_valid;
  logic [7:0]       tile_load_write;
  logic [7:0][1:0]  tile_load_space;
  logic [7:0][9:0]  tile_load_addr;
  logic [7:0][63:0] tile_load_wdata;
  logic [7:0]       tile_load_rvalid;
  logic [7:0][63:0] tile_load_rdata;
  logic [7:0]       tile_score_valid;
  logic [7:0][31:0] tile_score_data;
  logic [7:0]       tile_scan_out;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  gbdt_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .core_released  (core_released),
    .core_rst_n     (core_rst_n),
    .apb_clk_rst_n  (apb_clk_rst_n),
    .apb_pclk_rst_n (apb_pclk_rst_n)
  );

  // --------------------------------------------------------------------------
  // Feature stream and broadcast
  // --------------------------------------------------------------------------

  gbdt_stream_input u_stream_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reset_released (core_released),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .enable_next    (enable_next),
    .score_pop      (score_pop),
    .feat_valid     (feat_valid),
    .feat_lane      (feat_lane),
    .feat_slot      (feat_slot),
    .feat_beat      (feat_beat),
    .feat_data      (feat_data),
    .result_tag     (result_tag),
    .result_error   (result_error),
    .frame_error    (frame_error),
    .idle           (input_idle)
  );

  gbdt_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .feat_valid      (feat_valid),
    .feat_lane       (feat_lane),
    .feat_slot       (feat_slot),
    .feat_beat       (feat_beat),
    .feat_data       (feat_data),
    .load_valid      (load_valid),
    .load_write      (load_write),
    .load_space      (load_space),
    .load_addr       (load_addr),
    .load_wdata      (load_wdata),
    .tile_rst_n      (tile_rst_n),
    .tile_feat_valid (tile_feat_valid),
    .tile_feat_lane  (tile_feat_lane),
    .tile_feat_slot  (tile_feat_slot),
    .tile_feat_beat  (tile_feat_beat),
    .tile_feat_data  (tile_feat_data),
    .tile_load_valid (tile_load_valid),
    .tile_load_write (tile_load_write),
    .tile_load_space (tile_load_space),
    .tile_load_addr  (tile_load_addr),
    .tile_load_wdata (tile_load_wdata)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

`ifdef GBDT_TILE_CELL
  if (TREES != gbdt_pkg::TREES) begin : g_tile_cell_trees
    $error("the hardened tile holds %0d trees, not %0d", gbdt_pkg::TREES, TREES);
  end
`endif

  gbdt_tile `GBDT_TILE_TREES u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .feat_valid  (tile_feat_valid[0]),
    .feat_lane   (tile_feat_lane[0]),
    .feat_slot   (tile_feat_slot[0]),
    .feat_beat   (tile_feat_beat[0]),
    .feat_data   (tile_feat_data[0]),
    .load_valid  (tile_load_valid[0]),
    .load_write  (tile_load_write[0]),
    .load_space  (tile_load_space[0]),
    .load_addr   (tile_load_addr[0]),
    .load_wdata  (tile_load_wdata[0]),
    .load_rvalid (tile_load_rvalid[0]),
    .load_rdata  (tile_load_rdata[0]),
    .score_valid (tile_score_valid[0]),
    .score_data  (tile_score_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (tile_scan_out[0])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .feat_valid  (tile_feat_valid[1]),
    .feat_lane   (tile_feat_lane[1]),
    .feat_slot   (tile_feat_slot[1]),
    .feat_beat   (tile_feat_beat[1]),
    .feat_data   (tile_feat_data[1]),
    .load_valid  (tile_load_valid[1]),
    .load_write  (tile_load_write[1]),
    .load_space  (tile_load_space[1]),
    .load_addr   (tile_load_addr[1]),
    .load_wdata  (tile_load_wdata[1]),
    .load_rvalid (tile_load_rvalid[1]),
    .load_rdata  (tile_load_rdata[1]),
    .score_valid (tile_score_valid[1]),
    .score_data  (tile_score_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1]),
    .scan_out    (tile_scan_out[1])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .feat_valid  (tile_feat_valid[2]),
    .feat_lane   (tile_feat_lane[2]),
    .feat_slot   (tile_feat_slot[2]),
    .feat_beat   (tile_feat_beat[2]),
    .feat_data   (tile_feat_data[2]),
    .load_valid  (tile_load_valid[2]),
    .load_write  (tile_load_write[2]),
    .load_space  (tile_load_space[2]),
    .load_addr   (tile_load_addr[2]),
    .load_wdata  (tile_load_wdata[2]),
    .load_rvalid (tile_load_rvalid[2]),
    .load_rdata  (tile_load_rdata[2]),
    .score_valid (tile_score_valid[2]),
    .score_data  (tile_score_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2]),
    .scan_out    (tile_scan_out[2])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .feat_valid  (tile_feat_valid[3]),
    .feat_lane   (tile_feat_lane[3]),
    .feat_slot   (tile_feat_slot[3]),
    .feat_beat   (tile_feat_beat[3]),
    .feat_data   (tile_feat_data[3]),
    .load_valid  (tile_load_valid[3]),
    .load_write  (tile_load_write[3]),
    .load_space  (tile_load_space[3]),
    .load_addr   (tile_load_addr[3]),
    .load_wdata  (tile_load_wdata[3]),
    .load_rvalid (tile_load_rvalid[3]),
    .load_rdata  (tile_load_rdata[3]),
    .score_valid (tile_score_valid[3]),
    .score_data  (tile_score_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3]),
    .scan_out    (tile_scan_out[3])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .feat_valid  (tile_feat_valid[4]),
    .feat_lane   (tile_feat_lane[4]),
    .feat_slot   (tile_feat_slot[4]),
    .feat_beat   (tile_feat_beat[4]),
    .feat_data   (tile_feat_data[4]),
    .load_valid  (tile_load_valid[4]),
    .load_write  (tile_load_write[4]),
    .load_space  (tile_load_space[4]),
    .load_addr   (tile_load_addr[4]),
    .load_wdata  (tile_load_wdata[4]),
    .load_rvalid (tile_load_rvalid[4]),
    .load_rdata  (tile_load_rdata[4]),
    .score_valid (tile_score_valid[4]),
    .score_data  (tile_score_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4]),
    .scan_out    (tile_scan_out[4])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .feat_valid  (tile_feat_valid[5]),
    .feat_lane   (tile_feat_lane[5]),
    .feat_slot   (tile_feat_slot[5]),
    .feat_beat   (tile_feat_beat[5]),
    .feat_data   (tile_feat_data[5]),
    .load_valid  (tile_load_valid[5]),
    .load_write  (tile_load_write[5]),
    .load_space  (tile_load_space[5]),
    .load_addr   (tile_load_addr[5]),
    .load_wdata  (tile_load_wdata[5]),
    .load_rvalid (tile_load_rvalid[5]),
    .load_rdata  (tile_load_rdata[5]),
    .score_valid (tile_score_valid[5]),
    .score_data  (tile_score_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5]),
    .scan_out    (tile_scan_out[5])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .feat_valid  (tile_feat_valid[6]),
    .feat_lane   (tile_feat_lane[6]),
    .feat_slot   (tile_feat_slot[6]),
    .feat_beat   (tile_feat_beat[6]),
    .feat_data   (tile_feat_data[6]),
    .load_valid  (tile_load_valid[6]),
    .load_write  (tile_load_write[6]),
    .load_space  (tile_load_space[6]),
    .load_addr   (tile_load_addr[6]),
    .load_wdata  (tile_load_wdata[6]),
    .load_rvalid (tile_load_rvalid[6]),
    .load_rdata  (tile_load_rdata[6]),
    .score_valid (tile_score_valid[6]),
    .score_data  (tile_score_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6]),
    .scan_out    (tile_scan_out[6])
  );

  gbdt_tile `GBDT_TILE_TREES u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .feat_valid  (tile_feat_valid[7]),
    .feat_lane   (tile_feat_lane[7]),
    .feat_slot   (tile_feat_slot[7]),
    .feat_beat   (tile_feat_beat[7]),
    .feat_data   (tile_feat_data[7]),
    .load_valid  (tile_load_valid[7]),
    .load_write  (tile_load_write[7]),
    .load_space  (tile_load_space[7]),
    .load_addr   (tile_load_addr[7]),
    .load_wdata  (tile_load_wdata[7]),
    .load_rvalid (tile_load_rvalid[7]),
    .load_rdata  (tile_load_rdata[7]),
    .score_valid (tile_score_valid[7]),
    .score_data  (tile_score_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7]),
    .scan_out    (tile_scan_out[7])
  );

  // Top chains 8 (clk) and 9 (pclk) are stitched in the layout
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[9:8];
  assign scan_out       = {2'b00, tile_scan_out};

  // --------------------------------------------------------------------------
  // Score collection, reduction and result stream
  // --------------------------------------------------------------------------

  gbdt_score_collect u_score_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .score_valid    (tile_score_valid),
    .score_data     (tile_score_data),
    .load_rvalid    (tile_load_rvalid),
    .load_rdata     (tile_load_rdata),
    .result_taken   (result_taken),
    .pop            (score_pop),
    .pop_score      (pop_score),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  gbdt_reduction u_reduction (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pop          (score_pop),
    .pop_score    (pop_score),
    .pop_tag      (result_tag),
    .pop_error    (result_error),
    .result_valid (result_valid),
    .result_data  (result_data),
    .busy         (reduction_busy)
  );

  gbdt_stream_output u_stream_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .result_held   (result_held),
    .result_taken  (result_taken)
  );

  // --------------------------------------------------------------------------
  // APB slave, clk-side registers and loader
  // --------------------------------------------------------------------------

  gbdt_apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .core_rst_n     (core_rst_n),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  gbdt_apb_bridge #(
    .TREES (TREES)
  ) u_apb_bridge (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .apb_rst_n        (apb_clk_rst_n),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .enable_next      (enable_next),
    .input_idle       (input_idle),
    .reduction_busy   (reduction_busy),
    .frame_error      (frame_error),
    .result_taken     (result_taken),
    .result_waiting   (result_held),
    .loader_ready     (loader_ready),
    .loader_start     (loader_start),
    .loader_write     (loader_write),
    .loader_tile      (loader_tile),
    .loader_space     (loader_space),
    .loader_address   (loader_address),
    .loader_wdata     (loader_wdata),
    .loader_read_done (loader_read_done),
    .loader_read_data (loader_read_data)
  );

  gbdt_loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n & apb_clk_rst_n),
    .start          (loader_start),
    .write          (loader_write),
    .tile           (loader_tile),
    .space          (loader_space),
    .address        (loader_address),
    .wdata          (loader_wdata),
    .ready          (loader_ready),
    .read_done      (loader_read_done),
    .read_data      (loader_read_data),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .load_valid     (load_valid),
    .load_write     (load_write),
    .load_space     (load_space),
    .load_addr      (load_addr),
    .load_wdata     (load_wdata)
  );

endmodule

`undef GBDT_TILE_TREES
