// ==========================================================================
// gbdt_broadcast.sv  Equal-latency feature, load and reset stations
// ==========================================================================

module gbdt_broadcast (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  feat_valid,
  input  logic                  feat_lane,
  input  logic                  feat_slot,
  input  logic [4:0]            feat_beat,
  input  logic [63:0]           feat_data,
  input  logic [7:0]            load_valid,
  input  logic                  load_write,
  input  logic [1:0]            load_space,
  input  logic [9:0]            load_addr,
  input  logic [63:0]           load_wdata,
  output logic [7:0]            tile_rst_n,
  output logic [7:0]            tile_feat_valid,
  output logic [7:0]            tile_feat_lane,
  output logic [7:0]            tile_feat_slot,
  output logic [7:0][4:0]       tile_feat_beat,
  output logic [7:0][63:0]      tile_feat_data,
  output logic [7:0]            tile_load_valid,
  output logic [7:0]            tile_load_write,
  output logic [7:0][1:0]       tile_load_space,
  output logic [7:0][9:0]       tile_load_addr,
  output logic [7:0][63:0]      tile_load_wdata
);

  // Every tile sees root, spine and column stations, then its own port
  // register. Spine station s feeds columns 2s and 2s+1, and column station
  // c feeds tiles c and c+4, one in each row.

  typedef struct packed {
    logic        lane;
    logic        slot;
    logic [4:0]  beat;
    logic [63:0] data;
  } feature_t;

  typedef struct packed {
    logic        write;
    logic [1:0]  space;
    logic [9:0]  addr;
    logic [63:0] wdata;
  } load_t;

  // --------------------------------------------------------------------------
  // Root station
  // --------------------------------------------------------------------------

  logic       root_rst_n;
  logic       root_feat_valid;
  feature_t   root_feature;
  logic [7:0] root_load_valid;
  load_t      root_load;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_feat_valid <= 1'b0;
      root_load_valid <= 8'd0;
    end else begin
      root_feat_valid <= feat_valid;
      root_load_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_feature <= {feat_lane, feat_slot, feat_beat, feat_data};
  end

  // Load stations take their fields only with a valid bit for a tile they
  // feed, and the tiles' load ports read the fields only with that bit.
  logic root_load_clk;

  gbdt_clock_gate u_root_load_gate (
    .clk        (clk),
    .enable     (|load_valid),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (root_load_clk)
  );

  always_ff @(posedge root_load_clk) begin
    root_load <= {load_write, load_space, load_addr, load_wdata};
  end

  // --------------------------------------------------------------------------
  // Spine stations
  // --------------------------------------------------------------------------

  logic [1:0]      spine_rst_n;
  logic [1:0]      spine_feat_valid;
  feature_t [1:0]  spine_feature;
  logic [1:0][3:0] spine_load_valid;
  load_t [1:0]     spine_load;

  for (genvar s = 0; s < 2; s++) begin : g_spine
    always_ff @(posedge clk) begin
      spine_rst_n[s] <= root_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_feat_valid[s] <= 1'b0;
        spine_load_valid[s] <= 4'd0;
      end else begin
        spine_feat_valid[s] <= root_feat_valid;
        spine_load_valid[s] <= {root_load_valid[2*s+5:2*s+4], root_load_valid[2*s+1:2*s]};
      end
    end

    always_ff @(posedge clk) begin
      spine_feature[s] <= root_feature;
    end

    logic spine_load_clk;

    gbdt_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (|{root_load_valid[2*s+5:2*s+4], root_load_valid[2*s+1:2*s]}),
      .force_open (1'b0),
      .scan_en    (scan_en),
      .gated_clk  (spine_load_clk)
    );

    always_ff @(posedge spine_load_clk) begin
      spine_load[s] <= root_load;
    end
  end

  // --------------------------------------------------------------------------
  // Column stations
  // --------------------------------------------------------------------------

  logic [3:0]      column_rst_n;
  logic [3:0]      column_feat_valid;
  feature_t [3:0]  column_feature;
  logic [3:0][1:0] column_load_valid;
  load_t [3:0]     column_load;

  for (genvar c = 0; c < 4; c++) begin : g_column
    // Spine valid bits are ordered tile 2s, 2s+1, 2s+4, 2s+5 from bit 0
    always_ff @(posedge clk) begin
      column_rst_n[c] <= spine_rst_n[c/2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_feat_valid[c] <= 1'b0;
        column_load_valid[c] <= 2'd0;
      end else begin
        column_feat_valid[c] <= spine_feat_valid[c/2];
        column_load_valid[c] <= {spine_load_valid[c/2][2 + c%2], spine_load_valid[c/2][c%2]};
      end
    end

    always_ff @(posedge clk) begin
      column_feature[c] <= spine_feature[c/2];
    end

    logic column_load_clk;

    gbdt_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (spine_load_valid[c/2][c%2] | spine_load_valid[c/2][2 + c%2]),
      .force_open (1'b0),
      .scan_en    (scan_en),
      .gated_clk  (column_load_clk)
    );

    always_ff @(posedge column_load_clk) begin
      column_load[c] <= spine_load[c/2];
    end
  end

  // --------------------------------------------------------------------------
  // Tile ports
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int COLUMN = t % 4;
    localparam int ROW    = t / 4;

    assign tile_rst_n[t]      = column_rst_n[COLUMN];
    assign tile_feat_valid[t] = column_feat_valid[COLUMN];
    assign tile_feat_lane[t]  = column_feature[COLUMN].lane;
    assign tile_feat_slot[t]  = column_feature[COLUMN].slot;
    assign tile_feat_beat[t]  = column_feature[COLUMN].beat;
    assign tile_feat_data[t]  = column_feature[COLUMN].data;
    assign tile_load_valid[t] = column_load_valid[COLUMN][ROW];
    assign tile_load_write[t] = column_load[COLUMN].write;
    assign tile_load_space[t] = column_load[COLUMN].space;
    assign tile_load_addr[t]  = column_load[COLUMN].addr;
    assign tile_load_wdata[t] = column_load[COLUMN].wdata;
  end

endmodule
