// ==========================================================================
// gbdt_stream_input.sv  Feature stream framing and document admission
// ==========================================================================

module gbdt_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_released,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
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

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // tready falls with rst_n through the synchronizer's clear, the only
  // asynchronous path to an output.
  logic        ready_q;
  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic [15:0] port_tag;
  logic        port_last;
  logic        port_taken;

  assign s_axis_tready = ready_q & reset_released;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
    port_ready <= s_axis_tready;
    port_data  <= s_axis_tdata;
    port_tag   <= s_axis_tuser;
    port_last  <= s_axis_tlast;
  end

  assign port_taken = port_valid & port_ready;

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

  logic        emit;
  logic        admit;
  logic        push_result;
  logic        push_error;
  logic        open_d;
  logic        pad_d;
  logic        discard_d;

  // Every beat that reaches here was admitted at the port, and no beat
  // arrives while a short document is padded.
  always_comb begin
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
    end else if (port_taken & open_q & discard_q) begin
      if (port_last) begin
        open_d    = 1'b0;
        discard_d = 1'b0;
      end
    end else if (port_taken & open_q) begin
      emit = 1'b1;
      if (beat_q == 5'd31) begin
        push_result = 1'b1;
        push_error  = !port_last;
        open_d      = !port_last;
        discard_d   = !port_last;
      end else begin
        pad_d = port_last;
      end
    end else if (port_taken) begin
      emit   = 1'b1;
      admit  = 1'b1;
      open_d = 1'b1;
      pad_d  = port_last;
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
      tag_q        <= port_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Ready and admission
  // --------------------------------------------------------------------------

  // ready_q is decided a cycle ahead, so a beat taken with tlast closes it
  // unless the next document can be admitted at once. tvalid and tlast are
  // the only late selects of its next state, whose inputs all come from
  // registers, to fit the 263 ps left of the cycle at the fabric inputs at
  // 1200 MHz. They are read inside the always_ff, as in the port register,
  // because a bench that drives them on the clock edge raced through an
  // always_comb in simulation.
  //
  // The document state behind the decision is kept one beat behind, from
  // the port register, and brought up to date with the beat that the port
  // register holds. The values below are those of the cycle itself, as if
  // the state had taken the beat at the port.
  logic       in_doc_q;
  logic       fill_q;
  logic       fill_done_q;
  logic [4:0] count_q;
  logic       in_doc;
  logic       fill;
  logic [4:0] count;
  logic       at_end;
  logic       fill_done;
  logic       window;
  logic       last_ready;
  logic       idle_ready;

  assign in_doc = port_taken ? !port_last : in_doc_q;
  assign fill   = port_taken ? port_last & (count_q != 5'd31) : fill_q & !fill_done_q;

  always_comb begin
    count = count_q;
    if (port_taken) begin
      count = port_last ? 5'd0 : count_q + {4'd0, count_q != 5'd31};
    end
  end

  // The slot of the next document is read before the last one is counted,
  // which is safe because the two never share a slot.
  assign at_end     = count == 5'd31;
  assign fill_done  = pad_q & (beat_q == 5'd31);
  assign window     = enable_next & !slot_busy_q[doc_index_q] & !fill;
  assign last_ready = at_end & window;
  assign idle_ready = in_doc | window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_doc_q    <= 1'b0;
      fill_q      <= 1'b0;
      fill_done_q <= 1'b0;
      count_q     <= 5'd0;
    end else begin
      in_doc_q    <= in_doc;
      fill_q      <= fill;
      fill_done_q <= fill_done;
      count_q     <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (s_axis_tvalid & ready_q & reset_released) begin
      ready_q <= !s_axis_tlast | last_ready;
    end else begin
      ready_q <= idle_ready;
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
    feat_data <= pad_q ? {64{1'b1}} : port_data;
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
    .scan_en   (scan_en),
    .push      (push_result),
    .push_data ({push_error, tag_q}),
    .pop       (score_pop),
    .head      ({result_error, result_tag}),
    .not_empty (unused_tag_ready)
  );

  // --------------------------------------------------------------------------
  // Idle for the drained status
  // --------------------------------------------------------------------------

  // A document counts from the cycle after its beat 0 is taken, first in
  // in_doc or fill and then in its slot.
  assign idle = !in_doc & !fill & (slot_busy_q == 4'd0);

endmodule
