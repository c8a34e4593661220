// ==========================================================================
// slot_admission.sv  Top admission order seen at every tile's ports
// ==========================================================================

module slot_admission (
  input  logic             clk,
  input  logic             reset_released,
  input  logic             s_axis_tvalid,
  input  logic [63:0]      s_axis_tdata,
  input  logic [15:0]      s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             enable_next,
  input  logic             result_taken,
  input  logic [7:0]       tile_score_valid,
  input  logic [7:0][31:0] tile_score_data
);

  // --------------------------------------------------------------------------
  // Stream input, broadcast and score collection, wired as in the top
  // --------------------------------------------------------------------------

  // The core reset is the synchronizer's output one register later, and
  // s_axis_tready falls with the synchronizer
  logic             core_rst_n = 1'b0;

  always @(posedge clk) core_rst_n <= reset_released;

  logic             s_axis_tready;
  logic             feat_valid;
  logic             feat_lane;
  logic             feat_slot;
  logic [4:0]       feat_beat;
  logic [63:0]      feat_data;
  logic [15:0]      result_tag;
  logic             result_error;
  logic             frame_error;
  logic             input_idle;
  logic             score_pop;

  gbdt_stream_input u_stream_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .reset_released (reset_released),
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

  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_feat_valid;
  logic [7:0]        tile_feat_lane;
  logic [7:0]        tile_feat_slot;
  logic [7:0][4:0]   tile_feat_beat;
  logic [7:0][63:0]  tile_feat_data;
  logic [7:0]        tile_load_valid;
  logic [7:0]        tile_load_write;
  logic [7:0][1:0]   tile_load_space;
  logic [7:0][9:0]   tile_load_addr;
  logic [7:0][63:0]  tile_load_wdata;

  // Model accesses take no part in the feature path
  gbdt_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .feat_valid      (feat_valid),
    .feat_lane       (feat_lane),
    .feat_slot       (feat_slot),
    .feat_beat       (feat_beat),
    .feat_data       (feat_data),
    .load_valid      (8'd0),
    .load_write      (1'b0),
    .load_space      (2'd0),
    .load_addr       (10'd0),
    .load_wdata      (64'd0),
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

  logic [7:0][31:0]  pop_score;
  logic              readback_valid;
  logic [63:0]       readback_data;

  gbdt_score_collect u_score_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .score_valid    (tile_score_valid),
    .score_data     (tile_score_data),
    .load_rvalid    (8'd0),
    .load_rdata     ('0),
    .result_taken   (result_taken),
    .pop            (score_pop),
    .pop_score      (pop_score),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The core starts in reset, and a reset lasts at least 8 cycles
  // (interface, section 7.3)
  logic       started = 1'b0;
  logic [3:0] reset_cycles = 4'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (reset_released) reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
  end

  always @(*) begin
    if (!started) assume (!reset_released);
    if (started && reset_cycles != 4'd0 && reset_cycles < 4'd8) assume (!reset_released);
  end

  // --------------------------------------------------------------------------
  // Each tile as its read check sees it
  // --------------------------------------------------------------------------

  // The ports are the tile's own, and the stream state is counted from the
  // tile's internal reset, one register after its rst_n port. A tile gives
  // a score only for a document whose beat 31 it has taken, as its read
  // check proves.
  logic [7:0]        tile_reset_n;
  logic [7:0][1:0]   next_document;
  logic [7:0][4:0]   next_beat;
  logic [7:0][2:0]   owed;
  logic [7:0]        in_document;
  logic [7:0]        document_start;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign in_document[tile] = (next_beat[tile] != 5'd0);
    assign document_start[tile] = tile_feat_valid[tile] & ~in_document[tile];

    always @(posedge clk) begin
      tile_reset_n[tile] <= tile_rst_n[tile];

      if (!tile_reset_n[tile]) begin
        next_document[tile] <= 2'd0;
        next_beat[tile] <= 5'd0;
        owed[tile] <= 3'd0;
      end
      else begin
        if (tile_feat_valid[tile]) begin
          next_beat[tile] <= next_beat[tile] + 5'd1;
          if (next_beat[tile] == 5'd31) next_document[tile] <= next_document[tile] + 2'd1;
        end

        owed[tile] <= owed[tile] + 3'(document_start[tile]) - 3'(tile_score_valid[tile]);
      end
    end

    always @(*) begin
      if (tile_score_valid[tile]) assume (owed[tile] >= 3'd1 + 3'(in_document[tile]));
    end

    // The tile's input rules
    always @(*) begin
      if (started && tile_reset_n[tile]) begin
        if (tile_feat_valid[tile]) begin
          assert (tile_feat_beat[tile] == next_beat[tile]);
          assert (tile_feat_lane[tile] == next_document[tile][0]);
          assert (tile_feat_slot[tile] == next_document[tile][1]);
        end
        if (document_start[tile]) assert (owed[tile] <= 3'd3);
      end
    end
  end

`ifndef NO_INVARIANTS
  // --------------------------------------------------------------------------
  // Invariants that make the proof inductive
  // --------------------------------------------------------------------------

  // Beats in flight as positions {document, beat} counted from reset, and
  // documents held between admission and pop
  logic [3:0] core_before;
  logic       settled;

  always @(posedge clk) core_before <= {core_before[2:0], core_rst_n};

  assign settled = core_rst_n & (&core_before);

  logic [6:0] source_position;
  logic       source_open;
  logic [2:0] busy;

  assign source_open = u_stream_input.open_q & ~u_stream_input.discard_q;
  assign source_position = {source_open ? u_stream_input.open_index_q : u_stream_input.doc_index_q,
                            u_stream_input.beat_q};
  assign busy = 3'(u_stream_input.slot_busy_q[0]) + 3'(u_stream_input.slot_busy_q[1])
              + 3'(u_stream_input.slot_busy_q[2]) + 3'(u_stream_input.slot_busy_q[3]);

  logic [6:0] fabric_position;
  logic [6:0] root_position;

  assign fabric_position = {u_stream_input.feat_slot, u_stream_input.feat_lane, u_stream_input.feat_beat};
  assign root_position = {u_broadcast.root_feature.slot, u_broadcast.root_feature.lane, u_broadcast.root_feature.beat};

  for (genvar tile = 0; tile < 8; tile++) begin : g_flight
    localparam int COLUMN = tile % 4;
    localparam int SPINE  = COLUMN / 2;

    logic       column_valid;
    logic       spine_valid;
    logic [6:0] column_position;
    logic [6:0] spine_position;
    logic [6:0] tile_position;
    logic [2:0] starts;
    logic [2:0] fifo_level;
    logic       returning;

    assign column_valid = u_broadcast.column_feat_valid[COLUMN];
    assign spine_valid = u_broadcast.spine_feat_valid[SPINE];
    assign column_position = {u_broadcast.column_feature[COLUMN].slot, u_broadcast.column_feature[COLUMN].lane,
                              u_broadcast.column_feature[COLUMN].beat};
    assign spine_position = {u_broadcast.spine_feature[SPINE].slot, u_broadcast.spine_feature[SPINE].lane,
                             u_broadcast.spine_feature[SPINE].beat};
    assign tile_position = {next_document[tile], next_beat[tile]};

    assign starts = 3'(column_valid && column_position[4:0] == 5'd0)
                  + 3'(spine_valid && spine_position[4:0] == 5'd0)
                  + 3'(u_broadcast.root_feat_valid && root_position[4:0] == 5'd0)
                  + 3'(u_stream_input.feat_valid && fabric_position[4:0] == 5'd0);
    assign fifo_level = u_score_collect.g_tile[tile].u_fifo.write_pointer
                      - u_score_collect.g_tile[tile].u_fifo.read_pointer;
    assign returning = u_score_collect.station_score_valid[COLUMN][tile / 4];

    always @(*) begin
      if (started && settled) begin
        assert (tile_reset_n[tile]);
        if (column_valid) assert (column_position == tile_position);
        if (spine_valid) assert (spine_position == tile_position + 7'(column_valid));
        if (u_broadcast.root_feat_valid)
          assert (root_position == tile_position + 7'(column_valid) + 7'(spine_valid));
        if (u_stream_input.feat_valid)
          assert (fabric_position == tile_position + 7'(column_valid) + 7'(spine_valid)
                                   + 7'(u_broadcast.root_feat_valid));
        assert (source_position == tile_position + 7'(column_valid) + 7'(spine_valid)
                                 + 7'(u_broadcast.root_feat_valid) + 7'(u_stream_input.feat_valid));

        assert (5'(owed[tile]) + 5'(returning) + 5'(fifo_level) + 5'(starts) == 5'(busy));
        assert (owed[tile] <= 3'd4);
      end
    end
  end

  // The stream input's own proof gives admission into free slots, the busy
  // slots from the next to pop to the next to admit, and the next beat to
  // send, given that a pop comes only for a busy slot, which is shown here.
  // Each side rests on the other only at earlier edges.
  always @(*) begin
    if (started && core_rst_n) begin
      if (u_stream_input.admit) assume (!u_stream_input.slot_busy_q[u_stream_input.doc_index_q]);
      assume (u_stream_input.doc_index_q == u_stream_input.pop_index_q + busy[1:0]);
      for (int slot = 0; slot < 4; slot++)
        assume (u_stream_input.slot_busy_q[2'(u_stream_input.pop_index_q + 2'(slot))] == (3'(slot) < busy));
      if (u_stream_input.pad_q) assume (u_stream_input.open_q && !u_stream_input.discard_q);
      if (u_stream_input.discard_q) assume (u_stream_input.open_q);
      assume (source_open == (u_stream_input.beat_q != 5'd0));
      if (source_open) assume (u_stream_input.doc_index_q == u_stream_input.open_index_q + 2'd1);

      if (score_pop) assert (u_stream_input.slot_busy_q[u_stream_input.pop_index_q]);
    end
  end
`endif

endmodule
