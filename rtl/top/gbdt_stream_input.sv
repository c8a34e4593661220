// ==========================================================================
// gbdt_stream_input.sv  Feature stream framing and document admission
// ==========================================================================

module gbdt_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_released,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        enable,
  input  logic        enable_next,
  input  logic        score_pop,
  output logic        feat_valid,
  output logic        feat_lane,
  output logic        feat_slot,
  output logic [4:0]  feat_beat,
  output logic [63:0] feat_data,
  output logic [15:0] result_tag,
  output logic        result_error,
  output logic        frame_error,
  output logic        idle
);

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] tag;
    logic        last;
    logic        enabled;
  } beat_t;

  localparam int QUEUE_DEPTH = 3;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // tready falls with rst_n through the synchronizer's clear, the only
  // asynchronous path to an output.
  logic  ready_q;
  logic  port_valid;
  logic  port_ready;
  beat_t port_beat;
  logic  port_taken;

  assign s_axis_tready = ready_q & reset_released;

  always_ff @(posedge clk) begin
    port_valid        <= s_axis_tvalid;
    port_ready        <= s_axis_tready;
    port_beat.data    <= s_axis_tdata;
    port_beat.tag     <= s_axis_tuser;
    port_beat.last    <= s_axis_tlast;
    port_beat.enabled <= enable;
  end

  assign port_taken = port_valid & port_ready;

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------

  logic [1:0] queue_count;
  beat_t      queue [QUEUE_DEPTH];
  logic       queue_busy;
  logic       head_valid;
  beat_t      head;

  assign queue_busy = queue_count != 2'd0;
  assign head_valid = queue_busy | port_taken;
  assign head       = queue_busy ? queue[0] : port_beat;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic        open_q;
  logic        pad_q;
  logic        discard_q;
  logic [4:0]  beat_q;
  logic [1:0]  doc_index_q;
  logic [1:0]  open_index_q;
  logic [1:0]  pop_index_q;
  logic [3:0]  slot_busy_q;
  logic [15:0] tag_q;

  logic        admit_ok;
  logic        consume;
  logic        emit;
  logic        admit;
  logic        push_result;
  logic        push_error;
  logic        open_d;
  logic        pad_d;
  logic        discard_d;

  // A parked first beat waits here until its slot is free. A beat taken
  // while enable was clear can only follow a framing fault.
  assign admit_ok = !slot_busy_q[doc_index_q] & (head.enabled | enable);

  always_comb begin
    consume     = 1'b0;
    emit        = 1'b0;
    admit       = 1'b0;
    push_result = 1'b0;
    push_error  = 1'b0;
    open_d      = open_q;
    pad_d       = pad_q;
    discard_d   = discard_q;
    if (pad_q) begin
      emit = 1'b1;
      if (beat_q == 5'd31) begin
        push_result = 1'b1;
        push_error  = 1'b1;
        open_d      = 1'b0;
        pad_d       = 1'b0;
      end
    end else if (head_valid & open_q & discard_q) begin
      consume = 1'b1;
      if (head.last) begin
        open_d    = 1'b0;
        discard_d = 1'b0;
      end
    end else if (head_valid & open_q) begin
      consume = 1'b1;
      emit    = 1'b1;
      if (beat_q == 5'd31) begin
        push_result = 1'b1;
        push_error  = !head.last;
        open_d      = !head.last;
        discard_d   = !head.last;
      end else begin
        pad_d = head.last;
      end
    end else if (head_valid & admit_ok) begin
      consume = 1'b1;
      emit    = 1'b1;
      admit   = 1'b1;
      open_d  = 1'b1;
      pad_d   = head.last;
    end
  end

  // Document and slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      pad_q       <= 1'b0;
      discard_q   <= 1'b0;
      beat_q      <= 5'd0;
      doc_index_q <= 2'd0;
      pop_index_q <= 2'd0;
      slot_busy_q <= 4'd0;
    end else begin
      open_q      <= open_d;
      pad_q       <= pad_d;
      discard_q   <= discard_d;
      beat_q      <= beat_q + {4'd0, emit};
      doc_index_q <= doc_index_q + {1'b0, admit};
      pop_index_q <= pop_index_q + {1'b0, score_pop};
      slot_busy_q <= (slot_busy_q | ({3'd0, admit} << doc_index_q)) & ~({3'd0, score_pop} << pop_index_q);
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      open_index_q <= doc_index_q;
      tag_q        <= head.tag;
    end
  end

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------

  logic       push_queue;
  logic       pop_queue;
  logic [1:0] write_index;

  assign push_queue  = port_taken & !(consume & !queue_busy);
  assign pop_queue   = consume & queue_busy;
  assign write_index = queue_count - {1'b0, pop_queue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= write_index + {1'b0, push_queue};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    beat_t shifted;

    if (i == QUEUE_DEPTH - 1) begin : g_tail
      assign shifted = queue[i];
    end else begin : g_body
      assign shifted = pop_queue ? queue[i+1] : queue[i];
    end

    always_ff @(posedge clk) begin
      if (push_queue & (write_index == i)) begin
        queue[i] <= port_beat;
      end else begin
        queue[i] <= shifted;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready and admission window
  // --------------------------------------------------------------------------

  // stream_index is the position that the next beat entering the port
  // register takes in its document, assuming no early tlast (32 means past
  // the end). ready may rise for a possible first beat only while its
  // document can be admitted, so that a well-formed stream is never taken
  // ahead of admission. The queue holds every beat still in flight when
  // ready falls.
  logic [5:0] stream_index_q;
  logic [5:0] stream_index_d;
  logic       need_admission;
  logic       admit_window;
  logic [2:0] queue_demand;
  logic       ready_d;

  always_comb begin
    stream_index_d = stream_index_q;
    if (port_taken) begin
      if (port_beat.last) begin
        stream_index_d = 6'd0;
      end else if (stream_index_q != 6'd32) begin
        stream_index_d = stream_index_q + 6'd1;
      end
    end
  end

  assign need_admission = (stream_index_d == 6'd0) | ((stream_index_d == 6'd31) & ready_q);
  assign admit_window   = enable_next & !slot_busy_q[doc_index_q];
  assign queue_demand   = {1'b0, queue_count} + {2'd0, port_taken} + {2'd0, ready_q};
  assign ready_d        = (queue_demand <= 3'd2) & (!need_admission | admit_window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      stream_index_q <= 6'd0;
    end else begin
      ready_q        <= ready_d;
      stream_index_q <= stream_index_d;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feat_valid  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      feat_valid  <= emit;
      frame_error <= push_result & push_error;
    end
  end

  always_ff @(posedge clk) begin
    feat_lane <= admit ? doc_index_q[0] : open_index_q[0];
    feat_slot <= admit ? doc_index_q[1] : open_index_q[1];
    feat_beat <= beat_q;
    feat_data <= pad_q ? {64{1'b1}} : head.data;
  end

  // --------------------------------------------------------------------------
  // Tag FIFO
  // --------------------------------------------------------------------------

  // A tag is pushed at beat 31, long before its scores can pop
  logic unused_tag_ready;

  gbdt_reg_fifo #(
    .WIDTH (17)
  ) u_tag_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push_result),
    .push_data ({push_error, tag_q}),
    .pop       (score_pop),
    .head      ({result_error, result_tag}),
    .not_empty (unused_tag_ready)
  );

  // --------------------------------------------------------------------------
  // Idle for the drained status
  // --------------------------------------------------------------------------

  // A beat taken while enable was set counts as a document in reception
  // until it is admitted.
  logic pending_enabled;

  always_comb begin
    pending_enabled = port_taken & port_beat.enabled;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((i < queue_count) && queue[i].enabled) begin
        pending_enabled = 1'b1;
      end
    end
  end

  assign idle = !open_q & !pending_enabled & (slot_busy_q == 4'd0);

endmodule
