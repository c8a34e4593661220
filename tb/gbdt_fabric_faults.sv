// ==========================================================================
// gbdt_fabric_faults.sv  Scorer with one fault at a fabric port
// ==========================================================================
// Compiled with a copy of the RTL whose top is renamed gbdt_scorer_core.
// The fault is chosen by +fault=NAME, and none passes every signal through.

module gbdt_scorer (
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

  // ------------------------------------------------------------------------
  // Faults
  // ------------------------------------------------------------------------

  string fault;
  bit    ready_late;
  bit    rise_drop;
  bit    gap_repeat;
  bit    beat_drop_once;
  bit    ready_unknown;
  bit    data_held;
  bit    valid_held;
  bit    result_repeat;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    ready_late     = fault == "ready_late";
    rise_drop      = fault == "rise_drop";
    gap_repeat     = fault == "gap_repeat";
    beat_drop_once = fault == "beat_drop_once";
    ready_unknown  = fault == "ready_unknown";
    data_held      = fault == "data_held";
    valid_held     = fault == "valid_held";
    result_repeat  = fault == "result_repeat";
    if (fault != "none" && !(ready_late || rise_drop || gap_repeat || beat_drop_once ||
                             ready_unknown || data_held || valid_held || result_repeat))
      $fatal(1, "unknown fault %s", fault);
    $display("fabric port fault %s", fault);
  end

  // ------------------------------------------------------------------------
  // Scorer
  // ------------------------------------------------------------------------

  logic        core_s_tvalid;
  logic        core_s_tready;
  logic [63:0] core_s_tdata;
  logic [15:0] core_s_tuser;
  logic        core_s_tlast;
  logic        core_m_tvalid;
  logic        core_m_tready;
  logic [63:0] core_m_tdata;
  logic        core_m_tlast;

  gbdt_scorer_core core (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (core_s_tvalid),
    .s_axis_tready (core_s_tready),
    .s_axis_tdata  (core_s_tdata),
    .s_axis_tuser  (core_s_tuser),
    .s_axis_tlast  (core_s_tlast),
    .m_axis_tvalid (core_m_tvalid),
    .m_axis_tready (core_m_tready),
    .m_axis_tdata  (core_m_tdata),
    .m_axis_tlast  (core_m_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Port history
  // ------------------------------------------------------------------------

  logic        ready_before;
  logic        taken_before;
  logic        in_doc;
  logic [63:0] data_before;
  logic [15:0] user_before;
  logic        last_before;
  int          beats_taken;
  int          held_cycles;
  logic [63:0] result_before;
  logic        repeating;

  always @(posedge clk) begin
    ready_before  <= core_s_tready;
    taken_before  <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      in_doc      <= !s_axis_tlast;
      data_before <= s_axis_tdata;
      user_before <= s_axis_tuser;
      last_before <= s_axis_tlast;
      beats_taken <= beats_taken + 1;
    end
    held_cycles   <= (m_axis_tvalid && !m_axis_tready) ? held_cycles + 1 : 0;
    if (m_axis_tvalid && m_axis_tready) result_before <= m_axis_tdata;
    repeating     <= result_repeat && m_axis_tvalid && m_axis_tready && !repeating;
    if (!rst_n) begin
      in_doc      <= 1'b0;
      beats_taken <= 0;
      held_cycles <= 0;
      repeating   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Feature stream
  // ------------------------------------------------------------------------

  // ready_late: ready a cycle late with no skid entry behind it
  // rise_drop: the beat taken as ready rises never reaches the scorer
  // gap_repeat: the last beat is given again in a source gap inside a document
  // beat_drop_once: beat 1000 after reset never reaches the scorer
  // ready_unknown: ready unknown while low between documents with the source
  // idle, from the first beat on, which only a four-state run shows
  logic repeat_now;
  logic ready_hidden;
  assign repeat_now = gap_repeat && in_doc && taken_before && !s_axis_tvalid;
  assign ready_hidden = ready_unknown && beats_taken != 0 && !in_doc && !s_axis_tvalid &&
                        !core_s_tready;

  assign s_axis_tready = ready_hidden ? 1'bx : ready_late ? ready_before : core_s_tready;
  assign core_s_tvalid = repeat_now ||
                         (s_axis_tvalid && !(rise_drop && core_s_tready && !ready_before) &&
                          !(beat_drop_once && beats_taken == 1000));
  assign core_s_tdata  = repeat_now ? data_before : s_axis_tdata;
  assign core_s_tuser  = repeat_now ? user_before : s_axis_tuser;
  assign core_s_tlast  = repeat_now ? last_before : s_axis_tlast;

  // ------------------------------------------------------------------------
  // Result stream
  // ------------------------------------------------------------------------

  // data_held: bit 0 turns from the second stalled cycle on
  // valid_held: tvalid falls in the third stalled cycle, the result kept
  // result_repeat: a result taken is shown once more in the next cycle
  logic valid_gap;
  assign valid_gap = valid_held && held_cycles == 2;

  assign m_axis_tvalid = repeating || (core_m_tvalid && !valid_gap);
  assign m_axis_tdata  = repeating ? result_before :
                         core_m_tdata ^ {63'd0, data_held && held_cycles >= 1};
  assign m_axis_tlast  = repeating ? 1'b1 : core_m_tlast;
  assign core_m_tready = m_axis_tready && !repeating && !valid_gap;

endmodule
