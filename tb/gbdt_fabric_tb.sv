// ==========================================================================
// gbdt_fabric_tb.sv  Fabric stream port testbench of the scorer
// ==========================================================================

module gbdt_fabric_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Register map and case files
  // ------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h00C;
  localparam logic [11:0] REG_DOC_COUNT    = 12'h010;
  localparam logic [11:0] REG_LOAD_ADDR    = 12'h020;
  localparam logic [11:0] REG_LOAD_DATA_HI = 12'h024;
  localparam logic [11:0] REG_LOAD_DATA    = 12'h028;

  localparam int SPACE_NODE = 0;
  localparam int SPACE_LEAF = 1;
  localparam int SPACE_HOT  = 2;

  localparam int TILES      = 8;
  localparam int POOL_MAX   = 64;
  localparam int CASES_MAX  = 256;
  localparam int APB_WAIT   = 64;
  localparam int QUIET_MAX  = 3000;
  localparam int STALL      = 1200;

  // m_axis_tready drivers
  localparam int READY_PATTERN = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PULSE   = 2;

  localparam string CASES = "tests/cases/";

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic        s_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  gbdt_scorer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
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
  // Run state
  // ------------------------------------------------------------------------

  string       test_name;
  real         period_ns;
  real         drive_ns;
  real         pclk_ns;
  real         pclk_load_ns;
  real         pclk_run_ns;
  logic [31:0] rng_state;
  logic [31:0] ready_rng;
  int          errors = 0;
  bit          checking = 1'b0;
  bit          verbose;

  // Case data
  logic [31:0] params      [0:15];
  logic [63:0] doc_beats   [0:POOL_MAX*32-1];
  logic [31:0] pool_score  [0:POOL_MAX-1];
  logic [47:0] frame_case  [0:CASES_MAX-1];
  // Bit 32 or 64 marks a word that the case file holds
  logic [32:0] node_image  [0:8191];
  logic [64:0] leaf_image  [0:2047];
  logic [32:0] hot_image   [0:511];
  int          pool_docs;
  int          case_count;

  // Stream source
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
    logic        last;
    logic        first;
    logic        short_end;
    logic [7:0]  gap;
    logic [63:0] result;
  } beat_t;

  beat_t       beat_queue  [$];
  beat_t       beat_next;
  bit          source_holds;
  bit          source_shows;
  int          source_idle;
  int          gap_percent;
  int          fall_gap;
  int          fall_drops;
  int          gap_cycles;
  logic [15:0] next_tag;
  bit          last_short;

  // Scoreboard
  logic [63:0] expect_word [$];
  int          results_seen;
  int          bench_frame_errors;

  // Input monitor
  bit          ctrl_enable;
  bit          ctrl_uncertain;
  bit          enable_seen;
  bit          in_doc;
  int          monitor_beat;
  int          docs_taken;
  int          beats_taken;
  logic        input_ready_before;
  int          beat0_waits;
  int          ready_falls;
  int          short_waits;

  // Result monitor
  int          ready_mode;
  logic [31:0] ready_bits;
  int          ready_length;
  int          ready_index;
  int          ready_percent;
  int          pulse_delay;
  int          pulse_wait;
  logic        result_ready_before;
  bit          result_held;
  logic [63:0] result_held_word;
  int          held_cycles;
  int          held_longest;
  int          rising_takes;

  // APB results
  logic        apb_error;
  logic [31:0] apb_rdata;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [31:0] load_addr(input int tile, input int space, input int address);
    return (32'(tile) << 16) | (32'(space) << 12) | 32'(address & 10'h3FF);
  endfunction

  function automatic bit admit_open();
    return ctrl_enable || ctrl_uncertain;
  endfunction

  task automatic note(input string message);
    if (verbose) $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic summary();
    $display("%0d documents taken, %0d results checked, %0d with a framing error",
             docs_taken, results_seen, bench_frame_errors);
    $display("beat 0 waited %0d cycles (%0d after a short document), ready fell %0d times under it",
             beat0_waits, short_waits, ready_falls);
    $display("source idle %0d cycles, %0d times as s_axis_tready fell", gap_cycles, fall_drops);
    $display("longest result stall %0d cycles, %0d results taken as m_axis_tready rose",
             held_longest, rising_takes);
    $display("%0.1f us simulated", $realtime / 1000.0);
  endtask

  task automatic finish_run();
    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) finish_run();
  endtask

  // Returns just after the edge, so that a drive that follows never meets
  // an edge in the same time step
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  task automatic set_pclk(input real period);
    pclk_ns = period;
  endtask

  task automatic start_clocks();
    real clk_high_ns;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - clk_high_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        // Odd offset keeps the two clocks' edges apart
        #0.3117;
        forever begin
          #(pclk_ns - $floor(pclk_ns * 500.0) / 1000.0) pclk = 1'b1;
          #($floor(pclk_ns * 500.0) / 1000.0) pclk = 1'b0;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Stream source
  // ------------------------------------------------------------------------

  // Beats from 32 on carry filler, and tuser carries filler after beat 0.
  // gap_beat names the beat that the source holds back for gap_length
  // cycles; beat 0 stands for the gap before the document.
  task automatic queue_doc(input int doc, input int beats, input logic [31:0] score,
                           input int gap_beat = -1, input int gap_length = 0);
    beat_t       beat;
    logic [31:0] filler;
    logic [15:0] tag;
    tag = next_tag;
    next_tag = next_tag + 16'd1;
    for (int number = 0; number < beats; number++) begin
      filler = rand32();
      beat.data      = (number < 32) ? doc_beats[doc * 32 + number] : {rand32(), filler};
      beat.user      = (number == 0) ? tag : filler[31:16];
      beat.last      = (number == beats - 1);
      beat.first     = (number == 0);
      beat.short_end = (number == beats - 1) && beats < 32;
      beat.gap       = 8'd0;
      beat.result    = {15'd0, beats != 32, tag, score};
      if (number == gap_beat) beat.gap = 8'(gap_length);
      else if (gap_percent > 0 && rand_below(100) < gap_percent) beat.gap = 8'(1 + rand_below(3));
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_pool(input int number, input int gap_beat = -1, input int gap_length = 0);
    queue_doc(number % pool_docs, 32, pool_score[number % pool_docs], gap_beat, gap_length);
  endtask

  task automatic queue_case(input int number, input int gap_beat = -1, input int gap_length = 0);
    logic [47:0] entry;
    if (number < 0 || number >= case_count) begin
      fail($sformatf("no framing case %0d", number));
      return;
    end
    entry = frame_case[number];
    queue_doc(int'(entry[39:32]), int'(entry[47:40]), entry[31:0], gap_beat, gap_length);
  endtask

  function automatic int find_case(input int beats);
    for (int number = 0; number < case_count; number++)
      if (int'(frame_case[number][47:40]) == beats) return number;
    return -1;
  endfunction

  // The source acts a quarter period after each edge, from the handshake
  // sampled at the edge. A beat on the port stays there until it is taken.
  // With fall_gap set, a source that has no beat on the port idles from
  // the first cycle in which s_axis_tready is low after a high one.
  always @(posedge clk) begin
    logic        offered;
    logic        ready;
    logic [31:0] filler;
    offered = s_axis_tvalid;
    ready = s_axis_tready;
    #(drive_ns);

    if (source_shows && offered && ready === 1'b1) begin
      if (beat_next.first) begin
        expect_word.push_back(beat_next.result);
        if (beat_next.result[48]) bench_frame_errors++;
      end
      if (beat_next.last) last_short = beat_next.short_end;
      source_holds = 1'b0;
      source_shows = 1'b0;
    end
    if (!source_holds && beat_queue.size() != 0) begin
      beat_next = beat_queue.pop_front();
      source_holds = 1'b1;
      source_idle = int'(beat_next.gap);
    end

    // Falling ready
    if (source_holds && !source_shows && fall_gap > 0 && ready === 1'b1 &&
        s_axis_tready === 1'b0) begin
      if (source_idle < fall_gap) source_idle = fall_gap;
      fall_drops++;
    end

    if (source_holds && !source_shows) begin
      if (source_idle > 0) begin
        source_idle--;
        gap_cycles++;
      end else begin
        source_shows = 1'b1;
      end
    end

    // Idle cycles carry junk, which the scorer must ignore
    filler = rand32();
    if (source_shows) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat_next.data;
      s_axis_tuser  = beat_next.user;
      s_axis_tlast  = beat_next.last;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {rand32(), filler};
      s_axis_tuser  = filler[15:0];
      s_axis_tlast  = filler[16];
    end
  end

  function automatic bit source_done();
    return beat_queue.size() == 0 && !source_holds;
  endfunction

  // Waits while anything moves: beats taken or results checked
  task automatic wait_all(input string what);
    int quiet;
    int beats_before;
    int results_before;
    quiet = 0;
    while ((!source_done() || in_doc || expect_word.size() != 0) && quiet < QUIET_MAX) begin
      beats_before = beats_taken;
      results_before = results_seen;
      @(posedge clk);
      #0.01;
      if (beats_taken != beats_before || results_seen != results_before) quiet = 0;
      else quiet++;
    end
    if (!source_done())
      fail($sformatf("%s: %0d beats left untaken after %0d quiet cycles", what,
                     beat_queue.size() + source_holds, QUIET_MAX));
    if (expect_word.size() != 0)
      fail($sformatf("%s: %0d results missing after %0d quiet cycles", what,
                     expect_word.size(), QUIET_MAX));
    clk_cycles(4);
  endtask

  task automatic wait_taken(input int target);
    int quiet;
    int beats_before;
    quiet = 0;
    while (docs_taken < target && quiet < QUIET_MAX) begin
      beats_before = beats_taken;
      clk_cycles(1);
      quiet = (beats_taken != beats_before) ? 0 : quiet + 1;
    end
    if (docs_taken < target)
      fail($sformatf("document %0d not taken after %0d quiet cycles", target, QUIET_MAX));
  endtask

  task automatic wait_queue(input int beats);
    int quiet;
    int beats_before;
    quiet = 0;
    while (beat_queue.size() > beats && quiet < QUIET_MAX) begin
      beats_before = beats_taken;
      clk_cycles(1);
      quiet = (beats_taken != beats_before) ? 0 : quiet + 1;
    end
    if (beat_queue.size() > beats)
      fail($sformatf("%0d beats queued after %0d quiet cycles", beat_queue.size(), QUIET_MAX));
  endtask

  task automatic wait_results_seen(input int target);
    int quiet;
    int results_before;
    quiet = 0;
    while (results_seen < target && quiet < QUIET_MAX) begin
      results_before = results_seen;
      @(posedge clk);
      #0.01;
      quiet = (results_seen != results_before) ? 0 : quiet + 1;
    end
    if (results_seen < target)
      fail($sformatf("result %0d not taken after %0d quiet cycles", target, QUIET_MAX));
  endtask

  // ------------------------------------------------------------------------
  // Stream input monitor
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!checking || !rst_n) begin
      in_doc = 1'b0;
      input_ready_before = 1'b0;
    end else begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) fail("s_axis_tready unknown");
      if (in_doc && s_axis_tvalid && s_axis_tready !== 1'b1)
        fail($sformatf("beat %0d of document %0d stalled", monitor_beat, docs_taken));
      if (!in_doc && s_axis_tvalid && s_axis_tready === 1'b1 && !admit_open())
        fail("beat 0 taken with enable clear");
      if (!enable_seen && !ctrl_uncertain && s_axis_tready !== 1'b0)
        fail("s_axis_tready high before enable was set");

      // Beat 0 held off
      if (!in_doc && s_axis_tvalid && s_axis_tready === 1'b0) begin
        beat0_waits++;
        if (input_ready_before === 1'b1) ready_falls++;
        if (last_short) short_waits++;
      end

      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (!in_doc) begin
          docs_taken++;
          monitor_beat = 0;
        end
        if (verbose)
          $display("%0.3f ns: beat %0d of document %0d, tuser %h, tlast %b", $realtime,
                   monitor_beat, docs_taken, s_axis_tuser, s_axis_tlast);
        monitor_beat++;
        beats_taken++;
        in_doc = !s_axis_tlast;
      end
      input_ready_before = s_axis_tready;
    end
  end

  // ------------------------------------------------------------------------
  // Result stream
  // ------------------------------------------------------------------------

  // m_axis_tready is driven a quarter period after the edge, like the
  // source. It draws from its own generator, since the order in which the
  // two wake at that instant is the simulator's choice.
  always @(posedge clk) begin
    #(drive_ns);
    if (ready_mode == READY_PATTERN) begin
      m_axis_tready = ready_bits[ready_index];
      ready_index = (ready_index + 1) % ready_length;
    end else if (ready_mode == READY_RANDOM) begin
      ready_rng = xorshift(ready_rng);
      m_axis_tready = ready_rng % 100 < ready_percent;
    end else if (m_axis_tready || m_axis_tvalid !== 1'b1) begin
      // One-cycle pulse pulse_delay cycles after a result is shown
      m_axis_tready = 1'b0;
      pulse_wait = 0;
    end else if (pulse_wait >= pulse_delay) begin
      m_axis_tready = 1'b1;
    end else begin
      pulse_wait++;
    end
  end

  task automatic set_ready(input logic [31:0] bits, input int length);
    ready_bits = bits;
    ready_length = length;
    ready_index = 0;
    ready_mode = READY_PATTERN;
  endtask

  always @(posedge clk) begin
    logic [63:0] expected;
    if (checking && rst_n) begin
      if (result_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== result_held_word))
        fail($sformatf("result changed while stalled: %h became %b/%h", result_held_word,
                       m_axis_tvalid, m_axis_tdata));
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tlast !== 1'b1) fail("m_axis_tlast low on a result");
        if ($isunknown(m_axis_tdata)) fail($sformatf("result %h unknown", m_axis_tdata));
        if (m_axis_tready) begin
          if (expect_word.size() == 0) begin
            fail($sformatf("result %h with no document outstanding", m_axis_tdata));
          end else begin
            expected = expect_word.pop_front();
            if (m_axis_tdata !== expected)
              fail($sformatf("result %0d is %h, expected %h", results_seen, m_axis_tdata,
                             expected));
          end
          if (verbose)
            $display("%0.3f ns: result %0d %h after %0d stalled cycles", $realtime, results_seen,
                     m_axis_tdata, held_cycles);
          if (result_ready_before === 1'b0) rising_takes++;
          results_seen++;
          result_held = 1'b0;
          held_cycles = 0;
        end else begin
          result_held = 1'b1;
          result_held_word = m_axis_tdata;
          held_cycles++;
          if (held_cycles > held_longest) held_longest = held_cycles;
        end
      end else begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid unknown");
        result_held = 1'b0;
        held_cycles = 0;
      end
    end
    result_ready_before = m_axis_tready;
  end

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------

  // One access from the next pclk edge; result in apb_error and apb_rdata
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #0.01;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #0.01;
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_WAIT) begin
      @(posedge pclk);
      waited++;
    end
    apb_error = apb_pslverr;
    apb_rdata = apb_prdata;
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h got no pready", address));
    #0.01;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_error !== 1'b0) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
    apb_access(1'b0, address, 32'd0);
    if (apb_error !== 1'b0) fail($sformatf("read of %h refused", address));
    else if (apb_rdata !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, apb_rdata, expected));
  endtask

  task automatic set_enable(input bit value);
    note($sformatf("enable %0d", value));
    ctrl_uncertain = 1'b1;
    reg_write(REG_CTRL, {31'd0, value});
    ctrl_enable = value;
    if (value) enable_seen = 1'b1;
    ctrl_uncertain = 1'b0;
  endtask

  task automatic check_counters();
    reg_check(REG_FRAME_ERRORS, bench_frame_errors);
    reg_check(REG_DOC_COUNT, results_seen);
  endtask

  // ------------------------------------------------------------------------
  // Model load
  // ------------------------------------------------------------------------

  function automatic logic [64:0] image_word(input int tile, input int space, input int address);
    if (space == SPACE_NODE) return {node_image[tile * 1024 + address][32], 32'd0,
                                     node_image[tile * 1024 + address][31:0]};
    if (space == SPACE_LEAF) return leaf_image[tile * 256 + address];
    return {hot_image[tile * 64 + address][32], 32'd0, hot_image[tile * 64 + address][31:0]};
  endfunction

  // Words that the case file leaves out are skipped with a LOAD_ADDR write
  task automatic load_space(input int tile, input int space, input int words);
    logic [64:0] word;
    logic [31:0] high;
    int          next;
    next = -1;
    for (int address = 0; address < words; address++) begin
      word = image_word(tile, space, address);
      if (!word[64]) continue;
      if (address != next) reg_write(REG_LOAD_ADDR, load_addr(tile, space, address));
      if (space == SPACE_LEAF && (next < 0 || word[63:32] != high)) begin
        high = word[63:32];
        reg_write(REG_LOAD_DATA_HI, high);
      end
      reg_write(REG_LOAD_DATA, word[31:0]);
      next = address + 1;
    end
  endtask

  // The grouped model is the smallest whole model of the case files
  task automatic load_model();
    realtime start;
    start = $realtime;
    for (int index = 0; index < 8192; index++) node_image[index] = 33'd0;
    for (int index = 0; index < 2048; index++) leaf_image[index] = 65'd0;
    for (int index = 0; index < 512; index++) hot_image[index] = 33'd0;
    $readmemh({CASES, "grouped_node.hex"}, node_image);
    $readmemh({CASES, "grouped_leaf.hex"}, leaf_image);
    $readmemh({CASES, "grouped_hot.hex"}, hot_image);
    set_pclk(pclk_load_ns);
    for (int tile = 0; tile < TILES; tile++) begin
      load_space(tile, SPACE_NODE, 1024);
      load_space(tile, SPACE_LEAF, 256);
      load_space(tile, SPACE_HOT, 64);
    end
    set_pclk(pclk_run_ns);
    $display("model loaded in %0.1f us", ($realtime - start) / 1000.0);
  endtask

  // ------------------------------------------------------------------------
  // Test: source stalls at each beat
  // ------------------------------------------------------------------------

  // Document n holds back beat n for one to three cycles, with no other
  // gap, and then every beat of one document and every other beat of the
  // next, all with the results taken at once and then on alternate cycles.
  task automatic test_stalls();
    int idle;
    idle = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) set_ready(32'b01, 2);
      for (int beat = 0; beat < 32; beat++) begin
        queue_pool(pass * 32 + beat, beat, 1 + beat % 3);
        idle += 1 + beat % 3;
      end
      wait_all($sformatf("stall pass %0d", pass));
    end
    set_ready(32'b1, 1);
    queue_pool(7);
    for (int beat = 0; beat < 32; beat++) beat_queue[beat].gap = 8'd1;
    queue_pool(8);
    for (int beat = 0; beat < 32; beat += 2) beat_queue[32 + beat].gap = 8'd2;
    queue_pool(9);
    idle += 32 + 16 * 2;
    wait_all("stalls on every beat");
    if (gap_cycles != idle)
      fail($sformatf("source idled %0d cycles in gaps, expected %0d", gap_cycles, idle));
  endtask

  // ------------------------------------------------------------------------
  // Test: source idle as s_axis_tready falls
  // ------------------------------------------------------------------------

  // The source has its next beat ready but idles for one to twelve cycles
  // from the first cycle of a low s_axis_tready, so that beat 0 comes back
  // before, at and after ready rises. Whole documents alternate with short
  // and long ones, whose fill gives a second kind of fall. Then beat 0
  // waits on a clear enable.
  task automatic test_ready_fall();
    int drops;
    int taken;
    int number;
    number = 0;
    for (int gap = 1; gap <= 12; gap++) begin
      fall_gap = gap;
      drops = fall_drops;
      for (int round = 0; round < 2; round++) begin
        queue_pool(number);
        queue_pool(number + 1);
        queue_case(find_case(1 + (gap * 5 + round * 13) % 31));
        queue_case(find_case(round ? 64 : 33 + gap % 8));
        number += 2;
      end
      wait_all($sformatf("fall gap %0d", gap));
      if (fall_drops == drops)
        fail($sformatf("the source never idled as s_axis_tready fell with gap %0d", gap));
    end
    fall_gap = 0;

    // Closed admission
    set_enable(1'b0);
    taken = docs_taken;
    queue_pool(40);
    clk_cycles(300);
    if (docs_taken != taken) fail("document taken with enable clear");
    if (!source_holds || !source_shows) fail("source did not offer beat 0 with enable clear");
    set_enable(1'b1);
    queue_pool(41);
    wait_all("enable set again");
  endtask

  // ------------------------------------------------------------------------
  // Test: back-to-back bursts
  // ------------------------------------------------------------------------

  task automatic test_burst();
    int  first;
    real cycles;
    for (int number = 0; number < 64; number++) queue_pool(number);
    wait_taken(16);
    first = docs_taken;
    cycles = $realtime;
    wait_taken(64);
    cycles = ($realtime - cycles) / period_ns / (docs_taken - first);
    $display("burst took a document every %0.1f cycles", cycles);
    wait_all("burst");
    if (ready_falls == 0) fail("s_axis_tready never fell under a waiting beat 0");

    // Results taken at random
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    for (int number = 0; number < 64; number++) queue_pool(number + 11);
    wait_all("burst with random m_axis_tready");
    set_ready(32'b1, 1);
  endtask

  // ------------------------------------------------------------------------
  // Test: framing
  // ------------------------------------------------------------------------

  // Every short length and a spread of long ones, each followed by a whole
  // document, then mixed runs. The second pass takes results on alternate
  // cycles and idles the source for one cycle as s_axis_tready falls.
  task automatic test_framing();
    for (int number = 0; number < case_count; number++) queue_case(number);
    wait_all("framing back to back");
    check_counters();
    set_ready(32'b10, 2);
    fall_gap = 1;
    for (int number = 0; number < case_count; number++) queue_case(number);
    wait_all("framing with alternate results");
    fall_gap = 0;
    set_ready(32'b1, 1);
  endtask

  // ------------------------------------------------------------------------
  // Test: m_axis_tready patterns
  // ------------------------------------------------------------------------

  // A long input burst under changing m_axis_tready: high, alternate cycles
  // in both phases, one in three, a long stall, one-cycle pulses every two
  // to nine cycles, a pulse at each delay after a result is shown, and
  // random.
  task automatic test_output();
    int target;
    int taken;
    for (int number = 0; number < 200; number++) queue_pool(number);
    target = 8;
    wait_results_seen(target);
    set_ready(32'b01, 2);
    target += 12;
    wait_results_seen(target);
    set_ready(32'b10, 2);
    target += 12;
    wait_results_seen(target);
    set_ready(32'b011, 3);
    target += 8;
    wait_results_seen(target);
    set_ready(32'b001, 3);
    target += 8;
    wait_results_seen(target);

    // Long stall, which must close admission
    set_ready(32'b0, 1);
    clk_cycles(STALL - 400);
    taken = docs_taken;
    clk_cycles(400);
    if (docs_taken != taken)
      fail($sformatf("%0d documents taken late in a %0d-cycle result stall", docs_taken - taken,
                     STALL));
    if (held_longest < STALL - 100) fail($sformatf("longest stall only %0d cycles", held_longest));
    set_ready(32'b1, 1);
    clk_cycles(40);

    target = results_seen;
    for (int every = 2; every <= 9; every++) begin
      set_ready(32'b1, every);
      target += 4;
      wait_results_seen(target);
    end
    pulse_wait = 0;
    m_axis_tready = 1'b0;
    ready_mode = READY_PULSE;
    for (int delay = 0; delay <= 5; delay++) begin
      pulse_delay = delay;
      target += 4;
      wait_results_seen(target);
    end
    if (rising_takes < 50)
      fail($sformatf("only %0d results taken as m_axis_tready rose", rising_takes));
    ready_percent = 30;
    ready_mode = READY_RANDOM;
    target += 16;
    wait_results_seen(target);
    set_ready(32'b1, 1);
    wait_all("output patterns");
  endtask

  // ------------------------------------------------------------------------
  // Test: everything at random
  // ------------------------------------------------------------------------

  // Framing cases and whole documents with random gaps, random falls and
  // random m_axis_tready, from the seed
  task automatic test_mixed();
    gap_percent = 8;
    for (int block = 0; block < 10; block++) begin
      ready_percent = 20 + rand_below(81);
      ready_mode = READY_RANDOM;
      fall_gap = rand_below(4);
      for (int number = 0; number < 16; number++) begin
        if (rand_below(2) == 0) queue_pool(rand_below(pool_docs));
        else queue_case(rand_below(case_count));
      end
      wait_queue(64);
    end
    gap_percent = 0;
    fall_gap = 0;
    set_ready(32'b1, 1);
    wait_all("mixed");
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 16'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 10'd0;
    source_holds = 1'b0;
    source_shows = 1'b0;
    source_idle = 0;
    gap_percent = 0;
    fall_gap = 0;
    fall_drops = 0;
    gap_cycles = 0;
    last_short = 1'b0;
    results_seen = 0;
    bench_frame_errors = 0;
    ctrl_enable = 1'b0;
    ctrl_uncertain = 1'b0;
    enable_seen = 1'b0;
    in_doc = 1'b0;
    monitor_beat = 0;
    docs_taken = 0;
    beats_taken = 0;
    input_ready_before = 1'b0;
    beat0_waits = 0;
    ready_falls = 0;
    short_waits = 0;
    ready_mode = READY_PATTERN;
    ready_bits = 32'd1;
    ready_length = 1;
    ready_index = 0;
    ready_percent = 100;
    pulse_delay = 0;
    pulse_wait = 0;
    result_ready_before = 1'b1;
    result_held = 1'b0;
    held_cycles = 0;
    held_longest = 0;
    rising_takes = 0;

    // Options
    if (!$value$plusargs("test=%s", test_name)) test_name = "burst";
    verbose = $test$plusargs("verbose");
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    rng_state = 32'h6A09_E667;
    void'($value$plusargs("seed=%d", rng_state));
    if (rng_state == 32'd0) rng_state = 32'h6A09_E667;
    next_tag = rng_state[15:0];
    ready_rng = xorshift(rng_state ^ 32'h5BE0_CD19);
    // Model writes on a fast pclk, since the tiles pace them
    pclk_load_ns = 1.5;
    pclk_run_ns = 2.137;
    set_pclk(pclk_run_ns);
    $display("test %s, clk %0.3f ns, seed %0d", test_name, period_ns, rng_state);

    // Cases
    for (int index = 0; index < 16; index++) params[index] = '1;
    for (int index = 0; index < CASES_MAX; index++) frame_case[index] = 48'd0;
    $readmemh({CASES, "params.hex"}, params);
    $readmemh({CASES, "docs.hex"}, doc_beats);
    $readmemh({CASES, "grouped_score.hex"}, pool_score);
    $readmemh({CASES, "fabric_frame.hex"}, frame_case);
    pool_docs = int'(params[1]);
    case_count = 0;
    while (case_count < CASES_MAX && frame_case[case_count][47:40] != 8'd0) case_count++;
    if (pool_docs < 16 || pool_docs > POOL_MAX || case_count < 32) begin
      $display("BENCH FAIL: case files in %s missing or unreadable", CASES);
      $fatal(1, "BENCH FAIL");
    end

    start_clocks();
    fork
      begin
        #200000.0;
        fail($sformatf("watchdog: test %s still running after 200 us", test_name));
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    #100.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    clk_cycles(10);
    checking = 1'b1;
    load_model();
    set_enable(1'b1);

    case (test_name)
      "stalls":     test_stalls();
      "ready_fall": test_ready_fall();
      "burst":      test_burst();
      "framing":    test_framing();
      "output":     test_output();
      "mixed":      test_mixed();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(50);
    if (expect_word.size() != 0) fail($sformatf("%0d results never came", expect_word.size()));
    check_counters();
    finish_run();
  end

endmodule
