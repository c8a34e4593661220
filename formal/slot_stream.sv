// ==========================================================================
// slot_stream.sv  Stream input admits only into free slots
// ==========================================================================

module slot_stream (
  input  logic        clk,
  input  logic        reset_released,
  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        enable_next,
  input  logic        score_pop
);

  // The core reset is the synchronizer's output one register later, and
  // s_axis_tready falls with the synchronizer
  logic        rst_n = 1'b0;

  always @(posedge clk) rst_n <= reset_released;

  logic        s_axis_tready;
  logic        feat_valid;
  logic        feat_lane;
  logic        feat_slot;
  logic [4:0]  feat_beat;
  logic [63:0] feat_data;
  logic [15:0] result_tag;
  logic        result_error;
  logic        frame_error;
  logic        idle;

  gbdt_stream_input u_stream_input (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .idle           (idle)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The core starts in reset, and a reset lasts at least 8 cycles
  // (interface, section 7.3). A pop comes only for a busy slot, since it
  // needs every tile's score of the oldest admitted document.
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
    if (rst_n && score_pop) assume (u_stream_input.slot_busy_q[u_stream_input.pop_index_q]);
  end

  // --------------------------------------------------------------------------
  // Admission, slots and the next beat to send
  // --------------------------------------------------------------------------

  logic       source_open;
  logic [2:0] busy;

  assign source_open = u_stream_input.open_q & ~u_stream_input.discard_q;
  assign busy = 3'(u_stream_input.slot_busy_q[0]) + 3'(u_stream_input.slot_busy_q[1])
              + 3'(u_stream_input.slot_busy_q[2]) + 3'(u_stream_input.slot_busy_q[3]);

  always @(*) begin
    if (started && rst_n) begin
      if (u_stream_input.admit) assert (!u_stream_input.slot_busy_q[u_stream_input.doc_index_q]);

      assert (u_stream_input.doc_index_q == u_stream_input.pop_index_q + busy[1:0]);
      for (int slot = 0; slot < 4; slot++)
        assert (u_stream_input.slot_busy_q[2'(u_stream_input.pop_index_q + 2'(slot))] == (3'(slot) < busy));

      if (u_stream_input.pad_q) assert (u_stream_input.open_q && !u_stream_input.discard_q);
      if (u_stream_input.discard_q) assert (u_stream_input.open_q);
      assert (source_open == (u_stream_input.beat_q != 5'd0));
      if (source_open) assert (u_stream_input.doc_index_q == u_stream_input.open_index_q + 2'd1);
    end
  end

endmodule
