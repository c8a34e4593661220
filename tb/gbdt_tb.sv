// ==========================================================================
// gbdt_tb.sv  Self-checking testbench of the scorer
// ==========================================================================

module gbdt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Register map and case files
  // ------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h00C;
  localparam logic [11:0] REG_DOC_COUNT    = 12'h010;
  localparam logic [11:0] REG_TREES        = 12'h014;
  localparam logic [11:0] REG_REVISION     = 12'h018;
  localparam logic [11:0] REG_LOAD_ADDR    = 12'h020;
  localparam logic [11:0] REG_LOAD_DATA_HI = 12'h024;
  localparam logic [11:0] REG_LOAD_DATA    = 12'h028;
  localparam int          REGISTER_COUNT   = 10;

  localparam logic [31:0] ID_VALUE         = 32'h4742_4454;
  localparam logic [31:0] LOAD_ADDR_MASK   = 32'h0007_33FF;

  // STATUS words
  localparam logic [31:0] STATUS_BUSY      = 32'h0000_0000;
  localparam logic [31:0] STATUS_HELD      = 32'h0000_0001;
  localparam logic [31:0] STATUS_EMPTY     = 32'h0000_0003;

  localparam int SPACE_NODE = 0;
  localparam int SPACE_LEAF = 1;
  localparam int SPACE_HOT  = 2;

  localparam int TILES      = 8;
  localparam int POOL_MAX   = 64;
  localparam int FRAMES_MAX = 64;
  localparam int DELTA_MAX  = 32;
  localparam int PROBE_MAX  = 256;
  localparam int STEPS_MAX  = 8;
  localparam int FILL_MAX   = 2048;
  localparam int QUEUE_WAIT = 2000;

  // Expected APB outcome
  localparam int OKAY   = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;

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
  real         pclk_ns;
  real         pclk_fast_ns;
  real         pclk_load_ns;
  real         pclk_run_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         pclk_high_ns;
  real         pclk_low_ns;
  logic [31:0] rng_state;
  // Set before any process runs, since a random start fills the rest
  int          errors = 0;
  bit          checking = 1'b0;
  bit          verbose;

  // Case data
  logic [31:0] params        [0:15];
  logic [31:0] revision_value;

  // The reference model gives the REVISION word
  assign revision_value = params[8];
  // Probe documents follow the pool, from document POOL_MAX on, and fill
  // documents follow them, from document POOL_MAX+PROBE_MAX on
  logic [63:0] doc_beats     [0:(POOL_MAX+PROBE_MAX+FILL_MAX)*32-1];
  logic [31:0] full_score    [0:POOL_MAX-1];
  logic [31:0] light_score   [0:POOL_MAX-1];
  logic [31:0] delta_score   [0:POOL_MAX-1];
  logic [31:0] grouped_score [0:POOL_MAX-1];
  logic [31:0] queue_score   [0:POOL_MAX-1];
  logic [31:0] model_score   [0:POOL_MAX-1];
  logic [31:0] probe_score   [0:PROBE_MAX-1];
  logic [31:0] fill_score    [0:FILL_MAX-1];
  logic [31:0] fill_count    [0:STEPS_MAX-1];
  logic [32:0] fill_hot      [0:STEPS_MAX*512-1];
  logic [47:0] frame_case    [0:FRAMES_MAX-1];
  logic [95:0] delta_write   [0:DELTA_MAX-1];
  // Bit 32 or 64 marks a word that the case file holds
  logic [32:0] node_image    [0:8191];
  logic [64:0] leaf_image    [0:2047];
  logic [32:0] hot_image     [0:511];
  int          pool_docs;
  int          short_case;
  int          frame_count;
  int          delta_count;
  int          drain_docs;
  int          probe_docs;
  int          fill_steps;

  // Scoreboard
  logic [63:0] expect_word   [$];
  int          expect_doc    [$];
  int          results_seen;
  int          bench_doc_count;
  int          bench_frame_errors;

  // Stream source
  logic [15:0] next_tag;
  bit          stream_abort;
  int          src_docs_started;
  int          src_lasts_taken;
  int          admissions;
  int          s_handshakes;
  bit          src_beat0_taken;
  realtime     admit_time    [$];

  // Admission knowledge
  bit          ctrl_enable;
  bit          ctrl_uncertain;
  int          admit_grace;
  bit          in_doc;
  int          monitor_beat;
  bit          core_fresh;

  // APB master
  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;
  int          apb_state;
  int          apb_edges;
  int          apb_start_edge;
  int          apb_issued;
  int          apb_finished;
  bit          apb_request_write   [$];
  logic [11:0] apb_request_address [$];
  logic [31:0] apb_request_data    [$];
  bit          apb_result_done     [int];
  bit          apb_result_error    [int];
  logic [31:0] apb_result_data     [int];
  realtime     apb_result_time     [int];
  realtime     apb_setup_start     [int];
  realtime     apb_setup_end       [int];
  logic [31:0] apb_rdata;
  bit          apb_error;
  bit          apb_done;
  realtime     apb_done_time;

  // Results path
  bit          mready_random;
  bit          mready_level;
  int          mready_percent;
  int          core_edges;
  bit          result_held;
  logic [63:0] result_held_word;
  realtime     result_take_time;
  logic        tvalid_seen;
  // Edge at which m_axis_tvalid was first seen with its present value
  realtime     tvalid_change_time;
  int          presetn_edges;
  int          release_edges;
  realtime     core_release_time;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [31:0] load_addr(input int tile, input int space, input int address);
    return (32'(tile) << 16) | (32'(space) << 12) | 32'(address & 10'h3FF);
  endfunction

  task automatic finish_run();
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

  // Both return just after the edge, so that a request that follows never
  // meets an edge in the same time step
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #0.01;
  endtask

  function automatic bit admit_open();
    return ctrl_enable || ctrl_uncertain || admit_grace > 0;
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  task automatic set_pclk(input real period);
    pclk_high_ns = $floor(period * 500.0) / 1000.0;
    pclk_low_ns  = period - pclk_high_ns;
    pclk_ns      = period;
  endtask

  // In the reset runs every reset meets its transfers on the nominal pclk.
  // Set-up writes and read-back between the resets go on the load pclk.
  task automatic quick_pclk();
    set_pclk(pclk_load_ns);
  endtask

  // A sweep's offsets count from just after an edge of the nominal pclk
  task automatic nominal_pclk();
    set_pclk(pclk_run_ns);
    pclk_cycles(1);
  endtask

  task automatic start_clocks();
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        // Odd offset keeps the two clocks' edges apart at the start
        #0.3117;
        forever begin
          #(pclk_low_ns) pclk = 1'b1;
          #(pclk_high_ns) pclk = 1'b0;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Stream source
  // ------------------------------------------------------------------------

  // Beats above 31 carry filler. gap_percent gives idle cycles between beats.
  task automatic send_doc(input int doc, input int beats, input logic [31:0] score,
                          input int gap_percent);
    logic [15:0] tag;
    logic [31:0] filler;
    int          target;
    tag = next_tag;
    next_tag = next_tag + 16'd1;
    src_docs_started++;
    src_beat0_taken = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      // Drive a quarter period after the edge that woke the source, so no
      // model of the scorer can see the new beat at that same edge.
      #(period_ns / 4.0);
      while (gap_percent > 0 && rand_below(100) < gap_percent) begin
        s_axis_tvalid <= 1'b0;
        @(posedge clk);
        #(period_ns / 4.0);
      end
      if (stream_abort) break;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= (beat < 32) ? doc_beats[doc * 32 + beat] : {rand32(), rand32()};
      filler = rand32();
      s_axis_tuser  <= (beat == 0) ? tag : filler[15:0];
      s_axis_tlast  <= (beat == beats - 1);
      target = s_handshakes + 1;
      while (s_handshakes != target && !stream_abort) @(s_handshakes or stream_abort);
      if (s_handshakes != target) break;
      if (beat == 0) begin
        expect_word.push_back({15'd0, beats != 32, tag, score});
        expect_doc.push_back(doc);
        admit_time.push_back($realtime);
        src_beat0_taken = 1'b1;
      end
      if (beat == beats - 1) src_lasts_taken++;
    end
    #(period_ns / 4.0);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  task automatic send_pool(input int first, input int count, input int gap_percent);
    for (int number = first; number < first + count; number++) begin
      if (stream_abort) break;
      send_doc(number % pool_docs, 32, model_score[number % pool_docs], gap_percent);
    end
  endtask

  task automatic wait_results(input int limit_cycles);
    int waited;
    waited = 0;
    while ((expect_word.size() != 0 || in_doc) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expect_word.size() != 0)
      fail($sformatf("%0d results missing after %0d cycles (next document %0d)",
                     expect_word.size(), limit_cycles, expect_doc[0]));
    clk_cycles(4);
  endtask

  // ------------------------------------------------------------------------
  // Stream input monitor
  // ------------------------------------------------------------------------

  always @(negedge rst_n) begin
    if (checking) begin
      #0.001;
      if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall with rst_n");
    end
  end

  always @(posedge clk) begin
    if (admit_grace > 0) admit_grace--;
    if (!checking) begin
      in_doc = 1'b0;
    end else if (!rst_n) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
      in_doc = 1'b0;
    end else begin
      if (in_doc && s_axis_tvalid && s_axis_tready !== 1'b1)
        fail($sformatf("beat %0d of admitted document %0d was stalled", monitor_beat,
                       admissions));
      if (!in_doc && !admit_open() && s_axis_tvalid && s_axis_tready !== 1'b0)
        fail("beat 0 taken while admission is closed");
      if (core_fresh && !ctrl_uncertain && s_axis_tready !== 1'b0)
        fail("s_axis_tready high after rst_n before enable was set");
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (!in_doc) begin
          admissions++;
          monitor_beat = 0;
        end
        if (verbose)
          $display("%0.3f ns: beat %0d of document %0d, tuser %h, tlast %b", $realtime,
                   monitor_beat, admissions, s_axis_tuser, s_axis_tlast);
        monitor_beat++;
        in_doc = !s_axis_tlast;
        s_handshakes++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result monitor
  // ------------------------------------------------------------------------

  always @(negedge rst_n) core_edges = 0;

  // Third clk edge after rst_n rises, where the core leaves reset
  always @(posedge rst_n) release_edges = 0;

  always @(posedge clk) begin
    if (rst_n && release_edges < 3) begin
      release_edges++;
      if (release_edges == 3) core_release_time = $realtime;
    end
  end

  // m_axis_tready has this one driver; tests set mready_random and mready_level
  always @(posedge clk) begin
    if (mready_random) m_axis_tready <= (rand_below(100) < mready_percent);
    else m_axis_tready <= mready_level;
  end

  always @(posedge clk) begin
    logic [63:0] expected;
    if (core_edges < 1000) core_edges++;
    if (m_axis_tvalid !== tvalid_seen) tvalid_change_time = $realtime;
    tvalid_seen = m_axis_tvalid;
    if (checking) begin
      if (!rst_n && core_edges >= 3) begin
        // m_axis_tvalid falls at the second edge after rst_n
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in core reset");
        result_held = 1'b0;
      end else begin
        if (result_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== result_held_word))
          fail($sformatf("result changed while stalled: %h became %b/%h",
                         result_held_word, m_axis_tvalid, m_axis_tdata));
        result_held = 1'b0;
        if (m_axis_tvalid === 1'b1) begin
          if (m_axis_tlast !== 1'b1) fail("m_axis_tlast low on a result");
          if (m_axis_tready) begin
            result_take_time = $realtime;
            if (expect_word.size() == 0) begin
              fail($sformatf("result %h with no document outstanding", m_axis_tdata));
            end else begin
              expected = expect_word.pop_front();
              if (m_axis_tdata !== expected)
                fail($sformatf("document %0d: result %h, expected %h",
                               expect_doc[0], m_axis_tdata, expected));
              void'(expect_doc.pop_front());
            end
            results_seen++;
            bench_doc_count++;
          end else begin
            result_held = 1'b1;
            result_held_word = m_axis_tdata;
          end
        end else if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid unknown");
        end
      end
      if (!rst_n && core_edges == 2) begin
        // Everything in flight is dropped
        expect_word.delete();
        expect_doc.delete();
        bench_doc_count = 0;
        bench_frame_errors = 0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // APB master and monitor
  // ------------------------------------------------------------------------

  always @(negedge presetn) presetn_edges = 0;

  // A value sampled at an edge was loaded at the one before, so the outputs
  // loaded at the second edge of the reset are seen here at the third.
  always @(posedge pclk) begin
    if (presetn_edges < 1000) presetn_edges++;
    if (checking && !presetn && presetn_edges >= 3 &&
        (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b at pclk edge %0d of APB reset",
                     apb_pready, apb_pslverr, presetn_edges));
  end

  // Requests queue up and go out back to back. The master samples pready
  // at the edge, so reads never race the slave's own updates.
  always @(posedge pclk) begin
    apb_edges++;
    if (!presetn && apb_request_write.size() != 0) begin
      // Abandoned by presetn, as is all that waits behind it
      while (apb_request_write.size() != 0) apb_finish(1'b0);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_state = APB_IDLE;
    end else if (apb_state == APB_SETUP) begin
      apb_penable <= 1'b1;
      apb_setup_end[apb_finished] = $realtime;
      apb_state = APB_ACCESS;
    end else if (apb_state == APB_ACCESS) begin
      if (apb_pready === 1'b1) begin
        apb_finish(1'b1);
        if (apb_request_write.size() != 0) begin
          apb_setup();
        end else begin
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_state = APB_IDLE;
        end
      end else if (apb_edges - apb_start_edge > 40) begin
        fail($sformatf("APB access to %h got no pready", apb_request_address[0]));
        apb_finish(1'b0);
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_state = APB_IDLE;
      end
    end else if (apb_request_write.size() != 0 && presetn) begin
      apb_setup();
    end
  end

  task automatic apb_setup();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= apb_request_write[0];
    apb_paddr   <= apb_request_address[0];
    apb_pwdata  <= apb_request_data[0];
    apb_start_edge = apb_edges;
    apb_setup_start[apb_finished] = $realtime;
    apb_state = APB_SETUP;
  endtask

  task automatic apb_finish(input bit done);
    logic [11:0] address;
    int          cycles;
    address = apb_request_address[0];
    cycles = apb_edges - apb_start_edge + 1;
    apb_result_done[apb_finished] = done;
    apb_result_error[apb_finished] = done ? apb_pslverr : 1'b0;
    apb_result_data[apb_finished] = done ? apb_prdata : 32'd0;
    apb_result_time[apb_finished] = $realtime;
    if (done) begin
      if (cycles > 16) fail($sformatf("APB access to %h took %0d pclk cycles", address, cycles));
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown");
      if (!apb_request_write[0] && !apb_pslverr && $isunknown(apb_prdata))
        fail("apb_prdata unknown");
      if (!apb_request_write[0] && apb_pslverr === 1'b1 && apb_prdata !== 32'd0)
        fail($sformatf("refused read of %h returned %h", address, apb_prdata));
      if (!apb_request_write[0] && apb_pslverr === 1'b0 && address[11:2] == REG_STATUS[11:2])
        check_status_read(apb_prdata, apb_setup_start[apb_finished]);
    end
    void'(apb_request_write.pop_front());
    void'(apb_request_address.pop_front());
    void'(apb_request_data.pop_front());
    apb_finished++;
  endtask

  // A STATUS read takes drained and empty from the clk cycle in which it
  // arrives, somewhere inside the access, so bit 1 is known exactly only
  // when m_axis_tvalid held still from the setup phase to the end. A change
  // at the last clk edge shows only as a value unlike the one sampled there.
  task automatic check_status_read(input logic [31:0] data, input realtime start);
    if (data[31:2] !== 30'd0)
      fail($sformatf("STATUS reads %h, bits 31:2 set", data));
    if (data[1] === 1'b1 && data[0] !== 1'b1)
      fail($sformatf("STATUS reads %h, empty without drained", data));
    if (tvalid_change_time < start && m_axis_tvalid === tvalid_seen &&
        data[1] !== (data[0] && m_axis_tvalid !== 1'b1))
      fail($sformatf("STATUS reads %h with m_axis_tvalid %b throughout the read", data,
                     m_axis_tvalid));
  endtask

  // Queue an access and return its ticket
  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output int ticket);
    ticket = apb_issued;
    apb_issued++;
    apb_request_write.push_back(write);
    apb_request_address.push_back(address);
    apb_request_data.push_back(data);
  endtask

  task automatic apb_collect(input int ticket);
    while (apb_finished <= ticket) @(apb_finished);
    apb_done = apb_result_done[ticket];
    apb_error = apb_result_error[ticket];
    apb_rdata = apb_result_data[ticket];
    apb_done_time = apb_result_time[ticket];
  endtask

  // Result in apb_done, apb_error and apb_rdata; apb_done is 0 when presetn
  // abandoned the access.
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data);
    int ticket;
    apb_post(write, address, data, ticket);
    apb_collect(ticket);
  endtask

  task automatic check_outcome(input logic [11:0] address, input int expect_error);
    if (apb_done && expect_error != EITHER && apb_error != (expect_error == REFUSE))
      fail($sformatf("APB access to %h: pslverr %b, expected %b", address, apb_error,
                     expect_error == REFUSE));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input int expect_error = OKAY);
    apb_access(1'b1, address, data);
    check_outcome(address, expect_error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input int expect_error = OKAY);
    apb_access(1'b0, address, 32'd0);
    check_outcome(address, expect_error);
    data = apb_rdata;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data, OKAY);
    if (apb_done && !apb_error && (data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data,
                     expected, mask));
  endtask

  task automatic set_enable(input bit value);
    note($sformatf("enable %0d", value));
    ctrl_uncertain = 1'b1;
    reg_write(REG_CTRL, {31'd0, value}, OKAY);
    if (apb_done && !apb_error) ctrl_enable = value;
    if (apb_done && !apb_error && value) core_fresh = 1'b0;
    ctrl_uncertain = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Model load and read-back
  // ------------------------------------------------------------------------

  task automatic read_images(input string node_name, input string leaf_name);
    for (int index = 0; index < 8192; index++) node_image[index] = 33'd0;
    for (int index = 0; index < 2048; index++) leaf_image[index] = 65'd0;
    for (int index = 0; index < 512; index++) hot_image[index] = 33'd0;
    $readmemh({CASES, node_name, "_node.hex"}, node_image);
    $readmemh({CASES, leaf_name, "_leaf.hex"}, leaf_image);
    $readmemh({CASES, node_name, "_hot.hex"}, hot_image);
  endtask

  function automatic logic [64:0] image_word(input int tile, input int space, input int address);
    if (space == SPACE_NODE) return {node_image[tile * 1024 + address][32], 32'd0,
                                     node_image[tile * 1024 + address][31:0]};
    if (space == SPACE_LEAF) return leaf_image[tile * 256 + address];
    return {hot_image[tile * 64 + address][32], 32'd0, hot_image[tile * 64 + address][31:0]};
  endfunction

  // Words that the case file leaves out are skipped with a LOAD_ADDR write.
  // The writes are queued together, so that they go out back to back, and
  // each outcome is checked as it comes back.
  task automatic load_space(input int tile, input int space, input int words);
    logic [64:0] word;
    logic [31:0] high;
    logic [11:0] posted [$];
    int          first;
    int          ticket;
    int          next;
    next = -1;
    first = apb_issued;
    for (int address = 0; address < words; address++) begin
      word = image_word(tile, space, address);
      if (!word[64]) continue;
      if (address != next) begin
        apb_post(1'b1, REG_LOAD_ADDR, load_addr(tile, space, address), ticket);
        posted.push_back(REG_LOAD_ADDR);
      end
      if (space == SPACE_LEAF && (next < 0 || word[63:32] != high)) begin
        high = word[63:32];
        apb_post(1'b1, REG_LOAD_DATA_HI, high, ticket);
        posted.push_back(REG_LOAD_DATA_HI);
      end
      apb_post(1'b1, REG_LOAD_DATA, word[31:0], ticket);
      posted.push_back(REG_LOAD_DATA);
      next = address + 1;
    end
    foreach (posted[index]) begin
      apb_collect(first + index);
      check_outcome(posted[index], OKAY);
    end
    if (next >= 0) reg_check(REG_LOAD_ADDR, load_addr(tile, space, next), LOAD_ADDR_MASK);
  endtask

  task automatic load_model();
    realtime start;
    start = $realtime;
    set_pclk(pclk_load_ns);
    for (int tile = 0; tile < TILES; tile++) begin
      load_space(tile, SPACE_NODE, 1024);
      load_space(tile, SPACE_LEAF, 256);
      load_space(tile, SPACE_HOT, 64);
    end
    $display("model loaded in %0.1f us", ($realtime - start) / 1000.0);
  endtask

  // The grouped model is the light model with each tree walking the cold
  // levels of tree 0 or 1. Runs that need scored documents but nothing of
  // the light model's layout load it in a third of the time.
  task automatic load_grouped_model();
    read_images("grouped", "grouped");
    model_score = grouped_score;
    $readmemh({CASES, "grouped_frame.hex"}, frame_case);
    load_model();
  endtask

  // Reads one word back; high half through LOAD_DATA_HI
  task automatic check_word(input int tile, input int space, input int address,
                            input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_LOAD_ADDR, load_addr(tile, space, address));
    reg_read(REG_LOAD_DATA, low);
    reg_read(REG_LOAD_DATA_HI, high);
    if ({high, low} !== expected)
      fail($sformatf("tile %0d space %0d word %0d reads %h, expected %h", tile, space,
                     address, {high, low}, expected));
  endtask

  task automatic check_model_sample();
    logic [64:0] word;
    int          address;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int space = SPACE_NODE; space <= SPACE_HOT; space++) begin
        for (int pick = 0; pick < 3; pick++) begin
          for (int tries = 0; tries < 64; tries++) begin
            address = rand_below(space == SPACE_NODE ? 1024 : space == SPACE_LEAF ? 256 : 64);
            word = image_word(tile, space, address);
            if (word[64]) break;
          end
          if (word[64]) check_word(tile, space, address, word[63:0]);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic note(input string message);
    if (verbose) $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic core_reset_begin();
    note("rst_n asserted");
    rst_n = 1'b0;
    stream_abort = 1'b1;
    ctrl_enable = 1'b0;
    core_fresh = 1'b1;
  endtask

  task automatic core_reset_end();
    note("rst_n released");
    rst_n = 1'b1;
    stream_abort = 1'b0;
  endtask

  task automatic apb_reset_begin();
    note("presetn asserted");
    presetn = 1'b0;
    ctrl_enable = 1'b0;
    // The clk side sees presetn through its synchronizer
    admit_grace = 8;
  endtask

  // Registers after either reset, counters given by the caller
  task automatic check_reset_values(input logic [31:0] frame_errors,
                                    input logic [31:0] doc_count);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_REVISION, revision_value);
    reg_check(REG_CTRL, 32'd0, 32'd1);
    reg_check(REG_STATUS, STATUS_EMPTY);
    reg_check(REG_FRAME_ERRORS, frame_errors);
    reg_check(REG_DOC_COUNT, doc_count);
    reg_check(REG_TREES, params[0]);
    reg_check(REG_LOAD_ADDR, 32'd0, LOAD_ADDR_MASK);
    reg_check(REG_LOAD_DATA_HI, 32'd0);
  endtask

  task automatic check_counters();
    reg_check(REG_FRAME_ERRORS, bench_frame_errors);
    reg_check(REG_DOC_COUNT, bench_doc_count);
  endtask

  // ------------------------------------------------------------------------
  // Test: sustained workload
  // ------------------------------------------------------------------------

  // cycles_per_doc is the mean interval between document admissions (beat 0
  // taken) over the documents after the first 32, with the input never idle.
  task automatic run_rate(input int count, input bit figure);
    real cycles;
    int  first;
    first = admit_time.size();
    set_enable(1'b1);
    send_pool(0, count, 0);
    wait_results(200 * count);
    cycles = (admit_time[first + count - 1] - admit_time[first + 32]) /
             (count - 33) / period_ns;
    if (figure) begin
      $display("FIGURE workload_start_ns %0.1f", admit_time[first + 32]);
      $display("FIGURE workload_end_ns %0.1f", admit_time[first + count - 1]);
      $display("FIGURE cycles_per_doc %0.2f", cycles);
      if (cycles > 40.0) fail($sformatf("cycles_per_doc %0.2f is over 40", cycles));
    end else begin
      $display("cycles per document %0.2f", cycles);
    end
    check_counters();
  endtask

  task automatic test_workload();
    read_images("full", "full");
    model_score = full_score;
    load_model();
    set_pclk(pclk_run_ns);
    run_rate(192, 1'b1);
  endtask

  // ------------------------------------------------------------------------
  // Test: worst placement
  // ------------------------------------------------------------------------

  task automatic test_worst();
    read_images("worst", "full");
    model_score = full_score;
    load_model();
    set_pclk(pclk_run_ns);
    check_model_sample();
    run_rate(96, 1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Test: result backpressure
  // ------------------------------------------------------------------------

  task automatic stall_results(input int cycles);
    int earlier;
    mready_random = 1'b0;
    mready_level = 1'b0;
    clk_cycles(cycles - 400);
    earlier = admissions;
    clk_cycles(400);
    // Admission must have closed long before the end of a long stall
    if (admissions != earlier)
      fail($sformatf("%0d documents admitted late in a %0d-cycle result stall",
                     admissions - earlier, cycles));
  endtask

  task automatic wait_result_shown(input int limit_cycles);
    int waited;
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1) fail($sformatf("no result on m_axis_ after %0d cycles",
                                               limit_cycles));
    clk_cycles(4);
  endtask

  // pclk runs at three clk periods and rises a fixed time after a clk edge,
  // so every read that starts on a pclk edge reaches the clk side at the
  // same clk edge after its setup phase, whatever the design's latency.
  task automatic lock_pclk_phase(input real after_clk);
    realtime clk_edge;
    real     shift;
    set_pclk(3.0 * period_ns);
    pclk_cycles(2);
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge pclk);
    shift = after_clk - ($realtime - clk_edge);
    while (shift < 0.0) shift += period_ns;
    #0.01;
    // Stretch one low phase, then back to the plain period
    pclk_low_ns = pclk_low_ns + shift;
    @(posedge pclk);
    set_pclk(3.0 * period_ns);
    #0.01;
  endtask

  // Each step holds one result with the rest drained, starts a STATUS read
  // on a pclk edge and takes the result one clk edge later than the step
  // before. A result taken by the edge that ends the setup phase is gone
  // before the read can arrive, and one held to the end of the read was
  // there throughout. In between the reads turn from empty to held once.
  // The read arrives at the same edge every step, so one step has it
  // arrive in the cycle right after the transfer.
  task automatic check_status_transfer();
    int          ticket;
    int          steps_after;
    int          first_held;
    logic [31:0] status;
    logic [31:0] window_address;
    logic [31:0] window_high;
    realtime     setup_end;
    realtime     done_time;
    realtime     last_empty;
    real         period;
    period = pclk_ns;
    mready_random = 1'b0;
    mready_level = 1'b0;
    lock_pclk_phase(0.3);
    first_held = -1;
    last_empty = -1.0e9;
    steps_after = 0;
    for (int step = 0; step < 64 && steps_after < 2; step++) begin
      set_enable(1'b1);
      send_pool(step, 1, 0);
      set_enable(1'b0);
      wait_result_shown(2000);

      // Held result, and a refused STATUS write
      if (step == 0) begin
        reg_check(REG_STATUS, STATUS_HELD);
        reg_read(REG_LOAD_ADDR, window_address);
        reg_read(REG_LOAD_DATA_HI, window_high);
        reg_write(REG_STATUS, 32'hFFFF_FFFF, REFUSE);
        reg_check(REG_STATUS, STATUS_HELD);
        reg_check(REG_CTRL, 32'd0, 32'd1);
        reg_check(REG_LOAD_ADDR, window_address, LOAD_ADDR_MASK);
        reg_check(REG_LOAD_DATA_HI, window_high);
      end

      // Read, then the transfer at a chosen clk edge
      pclk_cycles(1);
      apb_post(1'b0, REG_STATUS, 32'd0, ticket);
      clk_cycles(1 + step);
      mready_level = 1'b1;
      apb_collect(ticket);
      status = apb_rdata;
      setup_end = apb_setup_end[ticket];
      done_time = apb_done_time;
      wait_results(2000);
      mready_level = 1'b0;

      note($sformatf("step %0d: STATUS %h, setup %0.3f, taken %0.3f, done %0.3f", step, status,
                     setup_end, result_take_time, done_time));
      if (!apb_done || apb_error) begin
        fail($sformatf("step %0d: STATUS read refused", step));
      end else if (result_take_time <= setup_end && status !== STATUS_EMPTY) begin
        fail($sformatf("step %0d: STATUS reads %h, result taken %0.3f ns before setup ended",
                       step, status, setup_end - result_take_time));
      end else if (result_take_time >= done_time && status !== STATUS_HELD) begin
        fail($sformatf("step %0d: STATUS reads %h with the result held until the read ended",
                       step, status));
      end else if (status === STATUS_EMPTY && first_held >= 0) begin
        fail($sformatf("step %0d: STATUS reads %h, but held at step %0d with an earlier transfer",
                       step, status, first_held));
      end else if (status !== STATUS_EMPTY && status !== STATUS_HELD) begin
        fail($sformatf("step %0d: STATUS reads %h around a transfer", step, status));
      end
      if (status === STATUS_HELD && first_held < 0) first_held = step;
      if (status === STATUS_EMPTY) last_empty = result_take_time - setup_end;
      if (result_take_time >= done_time) steps_after++;
    end
    if (first_held <= 0 || steps_after < 2)
      fail($sformatf("transfer sweep saw held from step %0d, %0d steps after the read",
                     first_held, steps_after));
    $display("STATUS empty after a transfer up to %0.3f ns (%0d clk edges) after setup ended",
             last_empty, $rtoi($floor(last_empty / period_ns)));
    set_pclk(period);
    mready_level = 1'b1;
  endtask

  task automatic test_backpressure();
    load_grouped_model();
    set_pclk(pclk_run_ns);
    set_enable(1'b1);
    fork
      send_pool(0, 140, 5);
      begin
        mready_level = 1'b1;
        clk_cycles(300);
        stall_results(1500);
        mready_percent = 30;
        mready_random = 1'b1;
        clk_cycles(1500);
        stall_results(1000);
        mready_level = 1'b1;
        clk_cycles(200);
        mready_percent = 80;
        mready_random = 1'b1;
        clk_cycles(1500);
        stall_results(1250);
        mready_random = 1'b0;
        mready_level = 1'b1;
      end
    join
    mready_random = 1'b0;
    mready_level = 1'b1;
    wait_results(20000);
    check_counters();
    check_status_transfer();
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: framing
  // ------------------------------------------------------------------------

  task automatic test_framing();
    int beats;
    int doc;
    read_images("light", "light");
    model_score = light_score;
    load_model();
    set_pclk(pclk_run_ns);
    set_enable(1'b1);
    for (int number = 0; number < frame_count; number++) begin
      beats = int'(frame_case[number][47:40]);
      doc = int'(frame_case[number][39:32]);
      send_doc(doc, beats, frame_case[number][31:0], (number % 3 == 1) ? 20 : 0);
      if (beats != 32) bench_frame_errors++;
    end
    send_pool(40, 8, 0);
    wait_results(20000);
    check_counters();
    // Source bubbles inside documents, results stalled at random
    mready_percent = 60;
    mready_random = 1'b1;
    send_pool(0, 24, 30);
    mready_random = 1'b0;
    mready_level = 1'b1;
    wait_results(20000);
    check_counters();
    send_probes();
    check_counters();
    send_fill_phases();
    check_counters();
  endtask

  // Probe documents on the light model. The first ones have every feature
  // at zero, so both lanes of every tile walk the same bank in step. The
  // rest are chosen so that each hot-tier decision, in each lane and slot,
  // and each forced feature bit changes a score. They must start in lane A
  // slot 0, because a probe's place decides the lane and slot it uses.
  task automatic send_probes();
    while (admissions % 4 != 0) send_pool(admissions, 1, 0);
    for (int number = 0; number < probe_docs; number++)
      send_doc(POOL_MAX + number, 32, probe_score[number], 0);
    wait_results(20000);
  endtask

  // Cache fill phases on the light model. Each phase after the first moves
  // the feature of every hot record to another byte lane of its beat, so
  // that over the phases each record fills its cached byte from every lane.
  // Like the probes, the documents must start in lane A slot 0.
  task automatic send_fill_phases();
    int first;
    if (admissions % 4 != 0) fail("fill documents would start outside lane A slot 0");
    first = 0;
    for (int step = 0; step < fill_steps; step++) begin
      if (step != 0) begin
        set_enable(1'b0);
        reg_check(REG_STATUS, STATUS_EMPTY);
        for (int index = 0; index < 512; index++) hot_image[index] = fill_hot[step * 512 + index];
        set_pclk(pclk_load_ns);
        for (int tile = 0; tile < TILES; tile++) load_space(tile, SPACE_HOT, 64);
        set_pclk(pclk_run_ns);
        set_enable(1'b1);
      end
      for (int number = first; number < first + int'(fill_count[step]); number++)
        send_doc(POOL_MAX + PROBE_MAX + number, 32, fill_score[number], 0);
      wait_results(20000);
      first += int'(fill_count[step]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Test: registers, model access window and the drained rule
  // ------------------------------------------------------------------------

  task automatic check_register_rules();
    logic [31:0] data;
    logic [11:0] hole;
    logic [11:0] holes [$];
    int          first;
    int          ticket;
    real         period;
    // Read-only registers and holes
    reg_write(REG_ID, 32'h1234_5678, REFUSE);
    reg_write(REG_REVISION, ~revision_value, REFUSE);
    reg_write(REG_STATUS, 32'd0, REFUSE);
    reg_write(REG_FRAME_ERRORS, 32'd5, REFUSE);
    reg_write(REG_DOC_COUNT, 32'd5, REFUSE);
    reg_write(REG_TREES, 32'd3, REFUSE);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_REVISION, revision_value);
    reg_check(REG_STATUS, STATUS_EMPTY);
    reg_check(REG_TREES, params[0]);
    reg_check(REG_DOC_COUNT, 32'd0);

    // Every unmapped word address refuses, reads zero and changes nothing.
    // The accesses are queued together and go out back to back. Each is
    // answered on the pclk side, so the fast load clock serves.
    period = pclk_ns;
    set_pclk(pclk_load_ns);
    first = apb_issued;
    for (int word = 0; word < 1024; word++) begin
      hole = 12'(word << 2);
      if (hole inside {REG_ID, REG_CTRL, REG_STATUS, REG_FRAME_ERRORS, REG_DOC_COUNT, REG_TREES,
                       REG_REVISION, REG_LOAD_ADDR, REG_LOAD_DATA_HI, REG_LOAD_DATA}) continue;
      apb_post(1'b0, hole, 32'd0, ticket);
      holes.push_back(hole);
      apb_post(1'b1, hole, 32'hFFFF_FFFF, ticket);
      holes.push_back(hole);
    end
    if (holes.size() != 2 * (1024 - REGISTER_COUNT))
      fail($sformatf("hole sweep made %0d accesses, expected %0d", holes.size(),
                     2 * (1024 - REGISTER_COUNT)));
    foreach (holes[index]) begin
      apb_collect(first + index);
      check_outcome(holes[index], REFUSE);
    end
    set_pclk(period);
    reg_check(REG_CTRL, 32'd0, 32'd1);
    reg_check(REG_LOAD_ADDR, 32'd0, LOAD_ADDR_MASK);
    reg_check(REG_LOAD_DATA_HI, 32'd0);

    // Address bits 1:0 are ignored
    reg_write(REG_LOAD_ADDR | 12'h3, load_addr(5, SPACE_HOT, 7));
    reg_check(REG_LOAD_ADDR | 12'h1, load_addr(5, SPACE_HOT, 7), LOAD_ADDR_MASK);
    reg_write(REG_LOAD_DATA_HI | 12'h2, 32'hCAFE_0001);
    reg_check(REG_LOAD_DATA_HI, 32'hCAFE_0001);
    reg_check(REG_REVISION | 12'h3, revision_value);
    reg_write(REG_LOAD_ADDR, 32'd0);
    reg_write(REG_LOAD_DATA_HI, 32'd0);
    reg_check(REG_CTRL | 12'h2, 32'd0, 32'd1);
  endtask

  task automatic check_window_rules();
    logic [31:0] word;
    logic [31:0] data;
    int          tile;

    // Auto-increment wraps within ten bits, tile and space unchanged
    tile = 6;
    word = node_image[tile * 1024 + 1][31:0];
    reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, 1023));
    reg_write(REG_LOAD_DATA, 32'h0000_0000);
    reg_check(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, 0), LOAD_ADDR_MASK);
    reg_read(REG_LOAD_DATA, data);
    reg_check(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, 1), LOAD_ADDR_MASK);
    check_word(tile, SPACE_NODE, 1023, 64'd0);

    // Unused record bits are dropped on write and read as zero
    reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, 1));
    reg_write(REG_LOAD_DATA_HI, 32'hDEAD_BEEF);
    reg_write(REG_LOAD_DATA, word | 32'hF800_0000);
    check_word(tile, SPACE_NODE, 1, {32'd0, word});

    // Leaf words: address bits 9:8 are above the space
    tile = 2;
    reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_LEAF, 10'h300 | 15));
    reg_write(REG_LOAD_DATA_HI, leaf_image[tile * 256 + 15][63:32]);
    reg_write(REG_LOAD_DATA, leaf_image[tile * 256 + 15][31:0]);
    reg_check(REG_LOAD_ADDR, load_addr(tile, SPACE_LEAF, 10'h300 | 16), LOAD_ADDR_MASK);
    check_word(tile, SPACE_LEAF, 10'h200 | 15, leaf_image[tile * 256 + 15][63:0]);

    // Hot tier: root pointer not stored, node 3 not stored, bits 9:6 ignored
    tile = 4;
    word = hot_image[tile * 64 + 4 * 3][31:0];
    reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_HOT, 4 * 3));
    reg_write(REG_LOAD_DATA, word | (32'h2A5 << 17));
    check_word(tile, SPACE_HOT, 4 * 3, {32'd0, word & 32'h0001_FFFF});
    reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_HOT, 4 * 5 + 3));
    reg_write(REG_LOAD_DATA, 32'h07FF_FFFF);
    check_word(tile, SPACE_HOT, 4 * 5 + 3, 64'd0);
    check_word(tile, SPACE_HOT, 10'h3C0 | (4 * 7 + 1), {32'd0, hot_image[tile * 64 + 4 * 7 + 1][31:0]});

    // Reserved space refuses and leaves the window alone
    reg_write(REG_LOAD_ADDR, load_addr(1, 3, 17));
    reg_write(REG_LOAD_DATA_HI, 32'h0BAD_0BAD);
    reg_write(REG_LOAD_DATA, 32'h1111_1111, REFUSE);
    reg_read(REG_LOAD_DATA, data, REFUSE);
    reg_check(REG_LOAD_ADDR, load_addr(1, 3, 17), LOAD_ADDR_MASK);
    reg_check(REG_LOAD_DATA_HI, 32'h0BAD_0BAD);
    reg_write(REG_LOAD_DATA_HI, 32'd0);

    // Model access while enabled is refused
    set_enable(1'b1);
    reg_check(REG_STATUS, STATUS_BUSY);
    reg_write(REG_STATUS, STATUS_EMPTY, REFUSE);
    reg_check(REG_STATUS, STATUS_BUSY);
    reg_check(REG_CTRL, 32'd1, 32'd1);
    reg_write(REG_LOAD_ADDR, load_addr(3, SPACE_LEAF, 2));
    reg_write(REG_LOAD_DATA_HI, 32'h5555_AAAA);
    reg_write(REG_LOAD_DATA, 32'h1234_5678, REFUSE);
    reg_read(REG_LOAD_DATA, data, REFUSE);
    reg_check(REG_LOAD_ADDR, load_addr(3, SPACE_LEAF, 2), LOAD_ADDR_MASK);
    reg_check(REG_LOAD_DATA_HI, 32'h5555_AAAA);
    set_enable(1'b0);
    reg_check(REG_STATUS, STATUS_EMPTY);
    check_word(3, SPACE_LEAF, 2, leaf_image[3 * 256 + 2][63:0]);
  endtask

  task automatic apply_delta(input int index);
    logic [95:0] entry;
    int          tile;
    int          space;
    int          address;
    entry = delta_write[index];
    tile = int'(entry[95:88]);
    space = int'(entry[87:80]);
    address = int'(entry[79:64]);
    if (space == SPACE_NODE) node_image[tile * 1024 + address] = {1'b1, entry[31:0]};
    else if (space == SPACE_LEAF) leaf_image[tile * 256 + address] = {1'b1, entry[63:0]};
    else hot_image[tile * 64 + address] = {1'b1, entry[31:0]};
  endtask

  // Enable cleared right after the last beat of four documents, then the
  // model is written at once and retried until accepted.
  task automatic drain_and_write();
    logic [95:0] entry;
    int          refused;
    int          lasts;
    int          ticket;
    entry = delta_write[0];
    reg_write(REG_LOAD_ADDR, load_addr(int'(entry[95:88]), int'(entry[87:80]), int'(entry[79:64])));
    reg_write(REG_LOAD_DATA_HI, entry[63:32]);
    set_enable(1'b1);
    lasts = src_lasts_taken;
    refused = 0;
    fork
      send_pool(0, drain_docs, 0);
      begin
        while (src_lasts_taken != lasts + drain_docs) @(src_lasts_taken);
        ctrl_uncertain = 1'b1;
        apb_post(1'b1, REG_CTRL, 32'd0, ticket);
        forever begin
          reg_write(REG_LOAD_DATA, entry[31:0], EITHER);
          if (ctrl_uncertain) begin
            ctrl_enable = 1'b0;
            ctrl_uncertain = 1'b0;
            if (!apb_result_done[ticket] || apb_result_error[ticket]) fail("CTRL write refused");
          end
          if (!apb_error) break;
          refused++;
          if (refused == 1) begin
            reg_check(REG_LOAD_ADDR,
                      load_addr(int'(entry[95:88]), int'(entry[87:80]), int'(entry[79:64])),
                      LOAD_ADDR_MASK);
            reg_check(REG_LOAD_DATA_HI, entry[63:32]);
          end
          if (refused > 4000) begin
            fail("model write never accepted after enable was cleared");
            break;
          end
        end
      end
    join
    $display("model write refused %0d times while %0d documents drained", refused, drain_docs);
    if (refused == 0) fail("model write accepted with documents in flight");
    reg_check(REG_STATUS, 32'd1, 32'd1);
    apply_delta(0);
    wait_results(5000);

    // Rest of the change, then read it all back
    for (int index = 1; index < delta_count; index++) begin
      entry = delta_write[index];
      reg_write(REG_LOAD_ADDR, load_addr(int'(entry[95:88]), int'(entry[87:80]), int'(entry[79:64])));
      reg_write(REG_LOAD_DATA_HI, entry[63:32]);
      reg_write(REG_LOAD_DATA, entry[31:0]);
      apply_delta(index);
    end
    for (int index = 0; index < delta_count; index++) begin
      entry = delta_write[index];
      check_word(int'(entry[95:88]), int'(entry[87:80]), int'(entry[79:64]),
                 (int'(entry[87:80]) == SPACE_LEAF) ? entry[63:0] : {32'd0, entry[31:0]});
    end
    model_score = delta_score;
    set_enable(1'b1);
    send_pool(0, 12, 0);
    wait_results(5000);
  endtask

  // Enable cleared with beat 0 offered close by, then a model write at once.
  task automatic stale_drained_race();
    int      tile;
    int      address;
    bit      taken;
    int      ctrl_ticket;
    int      data_ticket;
    tile = TILES - 1;
    // Not part of the light model
    address = 1023;
    for (int step = 0; step < 28; step++) begin
      reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, address));
      reg_write(REG_LOAD_DATA_HI, 32'd0);
      set_enable(1'b1);
      src_beat0_taken = 1'b0;
      fork
        begin
          #(0.53 * step);
          send_doc(step % pool_docs, 32, model_score[step % pool_docs], 0);
        end
        begin
          ctrl_uncertain = 1'b1;
          apb_post(1'b1, REG_CTRL, 32'd0, ctrl_ticket);
          apb_post(1'b1, REG_LOAD_DATA, 32'd0, data_ticket);
          apb_collect(ctrl_ticket);
          check_outcome(REG_CTRL, OKAY);
          ctrl_enable = 1'b0;
          ctrl_uncertain = 1'b0;
          taken = src_beat0_taken;
          apb_collect(data_ticket);
          if (taken && !apb_error)
            fail($sformatf("step %0d: model write accepted with a document admitted", step));
          if (!taken && apb_error)
            fail($sformatf("step %0d: model write refused with the scorer idle", step));
          if (!taken) begin
            clk_cycles(20);
            if (src_beat0_taken) fail("beat 0 taken with enable clear");
            set_enable(1'b1);
          end
        end
      join
      wait_results(5000);
      set_enable(1'b0);
    end
  endtask

  // Trees 0 and 15 of every tile move to node addresses 512 and up, with
  // their level-1 pointers and cold pointers raised to match, so that the
  // pointers' top bit is set. Their old node words take the records of
  // tree 8 or 7, which would change the score of any walk that still
  // reached them. Scores stay as they were.
  task automatic move_trees();
    logic [31:0] record;
    logic [31:0] other;
    int          pair;
    int          other_pair;
    int          tree;
    int          word;
    set_pclk(pclk_load_ns);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int pick = 0; pick < 2; pick++) begin
        tree = pick ? 15 : 0;
        pair = int'(hot_image[tile * 64 + 4 * tree + 1][26:17]);
        other_pair = int'(hot_image[tile * 64 + 4 * ((tree + 8) % 16) + 1][26:17]);
        for (int level = 2; level <= 5; level++) begin
          reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, pair + 512));
          for (int side = 0; side < 2; side++) begin
            record = node_image[tile * 1024 + pair + side][31:0];
            if (level < 5) record[26:17] = record[26:17] + 10'd512;
            reg_write(REG_LOAD_DATA, record);
          end
          reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_NODE, pair));
          for (int side = 0; side < 2; side++) begin
            other = node_image[tile * 1024 + other_pair + side][31:0];
            reg_write(REG_LOAD_DATA, other);
          end
          record = node_image[tile * 1024 + pair][31:0];
          if (level < 5 && node_image[tile * 1024 + pair + 1][26:17] != record[26:17])
            fail($sformatf("tile %0d tree %0d: the pair at %0d splits", tile, tree, pair));
          pair = int'(record[26:17]);
          other_pair = int'(node_image[tile * 1024 + other_pair][26:17]);
        end
        reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_HOT, 4 * tree + 1));
        for (int node = 1; node <= 2; node++) begin
          word = tile * 64 + 4 * tree + node;
          record = hot_image[word][31:0];
          record[26:17] = record[26:17] + 10'd512;
          reg_write(REG_LOAD_DATA, record);
        end
      end
    end
    set_pclk(pclk_run_ns);
    set_enable(1'b1);
    send_pool(24, 8, 0);
    wait_results(5000);
    set_enable(1'b0);
  endtask

  task automatic test_load();
    check_register_rules();
    read_images("light", "light");
    model_score = light_score;
    load_model();
    set_pclk(pclk_run_ns);
    check_model_sample();
    check_window_rules();
    set_enable(1'b1);
    send_pool(8, 8, 0);
    wait_results(5000);
    set_enable(1'b0);
    drain_and_write();
    stale_drained_race();
    move_trees();
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset alone
  // ------------------------------------------------------------------------

  // Access in the first cycle after rst_n rises: beat 0 offered and a CTRL
  // write, which may be refused with no effect.
  task automatic first_access_after_core_reset(input int doc);
    logic [31:0] data;
    fork
      send_doc(doc, 32, model_score[doc], 0);
      begin
        ctrl_uncertain = 1'b1;
        reg_write(REG_CTRL, 32'd1, EITHER);
        if (apb_error) begin
          ctrl_uncertain = 1'b0;
          reg_check(REG_CTRL, 32'd0, 32'd1);
          set_enable(1'b1);
        end else begin
          ctrl_enable = 1'b1;
          core_fresh = 1'b0;
          ctrl_uncertain = 1'b0;
        end
      end
    join
  endtask

  // The core leaves reset at the third clk edge after rst_n rises. A read
  // is refused when that edge comes after the pclk edge that ends its setup
  // phase, and answered when it comes before. The release is swept across
  // that edge in steps shorter than half a clk period.
  task automatic check_core_release();
    int      ticket;
    int      answered;
    int      refused;
    int      release_before;
    int      release_after;
    bit      late;
    realtime margin;
    answered = 0;
    refused = 0;
    release_before = 0;
    release_after = 0;
    for (int step = 0; step < 24; step++) begin
      pclk_cycles(1);
      core_reset_begin();
      #40.0;
      apb_post(1'b0, REG_TREES, 32'd0, ticket);
      #(12.0 + 0.41 * step);
      core_reset_end();
      apb_collect(ticket);
      margin = core_release_time - apb_setup_end[ticket];
      late = margin > 0.0;
      if (margin > 0.05 || margin < -0.05) begin
        if (apb_error != late)
          fail($sformatf("release %0.3f ns from the setup edge: pslverr %b, expected %b",
                         margin, apb_error, late));
        if (!apb_error && apb_rdata !== params[0])
          fail($sformatf("TREES reads %h just after rst_n", apb_rdata));
        if (late) refused++;
        else answered++;
      end
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("release sweep missed the setup edge: %0d answered, %0d refused",
                     answered, refused));

    // REVISION over the same sweep, answered on either side of the edge
    for (int step = 0; step < 24; step++) begin
      pclk_cycles(1);
      core_reset_begin();
      #40.0;
      apb_post(1'b0, REG_REVISION, 32'd0, ticket);
      #(12.0 + 0.41 * step);
      core_reset_end();
      apb_collect(ticket);
      clk_cycles(4);
      margin = core_release_time - apb_setup_end[ticket];
      if (!apb_done || apb_error || apb_rdata !== revision_value)
        fail($sformatf("REVISION read %0.3f ns from the release: pslverr %b, data %h",
                       margin, apb_error, apb_rdata));
      if (margin > 0.0) release_after++;
      else release_before++;
    end
    if (release_before == 0 || release_after == 0)
      fail($sformatf("REVISION sweep missed the setup edge: %0d releases before it, %0d after",
                     release_before, release_after));
    clk_cycles(4);
  endtask

  task automatic test_core_reset();
    int          target;
    int          first_handshake;
    logic [31:0] data;
    load_grouped_model();
    set_pclk(pclk_run_ns);
    mready_percent = 75;
    mready_random = 1'b1;

    // rst_n after each beat position of a document, mid-traffic
    for (int position = 0; position < 32; position++) begin
      quick_pclk();
      set_enable(1'b1);
      if (position % 4 == 0) begin
        reg_write(REG_LOAD_ADDR, load_addr(3, SPACE_LEAF, 77));
        reg_write(REG_LOAD_DATA_HI, 32'h7777_0000 + position);
      end
      set_pclk(pclk_run_ns);
      target = src_docs_started + 2;
      fork
        begin
          // A short document first, so that FRAME_ERRORS has something to clear
          if (position % 4 == 0)
            send_doc(int'(frame_case[short_case][39:32]), int'(frame_case[short_case][47:40]),
                     frame_case[short_case][31:0], 0);
          else
            send_pool(position, 1, 0);
          send_pool(position + 1, 3, 0);
        end
        begin
          while (src_docs_started != target) @(src_docs_started);
          first_handshake = s_handshakes;
          while (s_handshakes != first_handshake + position + 1) @(s_handshakes);
          #(0.05 + 0.11 * (position % 8));
          core_reset_begin();
          #40.0;
          core_reset_end();
        end
      join
      first_access_after_core_reset((position + 7) % pool_docs);
      send_pool(position + 8, 2, 0);
      wait_results(5000);
      if (position % 4 == 0) begin
        quick_pclk();
        set_enable(1'b0);
        check_reset_values(32'd0, bench_doc_count);
      end
    end

    // rst_n with results waiting on m_axis
    mready_random = 1'b0;
    mready_level = 1'b0;
    quick_pclk();
    set_enable(1'b1);
    fork
      send_pool(5, 6, 0);
      begin
        clk_cycles(700);
        if (m_axis_tvalid !== 1'b1) fail("no result waiting before the reset");
        core_reset_begin();
        #40.0;
        core_reset_end();
      end
    join
    // Waiting results are dropped, so empty with m_axis_tready still low
    pclk_cycles(5);
    reg_check(REG_STATUS, STATUS_EMPTY);
    mready_level = 1'b1;
    clk_cycles(100);
    pclk_cycles(5);
    check_reset_values(32'd0, 32'd0);

    // Accesses while rst_n is held; ID and REVISION alone are answered
    set_enable(1'b1);
    set_pclk(pclk_run_ns);
    fork
      send_pool(3, 6, 0);
      begin
        clk_cycles(100);
        core_reset_begin();
        pclk_cycles(4);
        reg_check(REG_ID, ID_VALUE);
        reg_check(REG_REVISION, revision_value);
        reg_write(REG_REVISION, ~revision_value, REFUSE);
        reg_check(REG_REVISION, revision_value);
        reg_read(REG_CTRL, data, REFUSE);
        reg_write(REG_CTRL, 32'd1, REFUSE);
        reg_read(REG_STATUS, data, REFUSE);
        reg_write(REG_LOAD_ADDR, 32'd5, REFUSE);
        reg_read(REG_LOAD_DATA, data, REFUSE);
        reg_write(REG_LOAD_DATA, 32'd5, REFUSE);
        core_reset_end();
      end
    join
    pclk_cycles(5);
    quick_pclk();
    check_reset_values(32'd0, 32'd0);

    // Exact release of rst_n
    set_pclk(pclk_run_ns);
    check_core_release();
    quick_pclk();
    check_reset_values(32'd0, 32'd0);

    // Scoring resumes with the same model
    mready_random = 1'b0;
    mready_level = 1'b1;
    set_enable(1'b1);
    send_pool(0, 16, 0);
    wait_results(5000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: APB reset alone
  // ------------------------------------------------------------------------

  // The APB slave leaves reset at the third pclk edge after presetn rises.
  // An ID or REVISION read whose setup phase starts as presetn rises gets
  // apb_pready at the fourth edge, the earliest any access can.
  task automatic check_apb_release();
    int          edges;
    logic [11:0] address;
    logic [31:0] expected;
    realtime     fall;
    for (int step = 0; step < 8; step++) begin
      address = (step < 4) ? REG_ID : REG_REVISION;
      expected = (step < 4) ? ID_VALUE : revision_value;
      pclk_cycles(1);
      apb_reset_begin();
      fall = $realtime;

      // REVISION read started in reset, left unanswered
      if (address == REG_REVISION) begin
        pclk_cycles(1);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = REG_REVISION;
        for (int edge_number = 2; edge_number <= 4; edge_number++) begin
          pclk_cycles(1);
          apb_penable = 1'b1;
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
            fail($sformatf("REVISION read in APB reset: apb_pready %b apb_pslverr %b at edge %0d",
                           apb_pready, apb_pslverr, edge_number));
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end

      if (fall + 40.5 + 2.8 * (step % 4) > $realtime)
        #(fall + 40.5 + 2.8 * (step % 4) - $realtime);
      presetn = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      pclk_cycles(1);
      edges = 1;
      apb_penable = 1'b1;
      while (apb_pready !== 1'b1 && edges < 8) begin
        pclk_cycles(1);
        edges++;
      end
      if (edges != 4)
        fail($sformatf("first apb_pready at pclk edge %0d after presetn rose, expected 4", edges));
      if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
        fail($sformatf("read of %h as presetn rose: pslverr %b, data %h", address, apb_pslverr,
                       apb_prdata));
      pclk_cycles(1);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    pclk_cycles(2);
  endtask

  task automatic test_apb_reset();
    int          kind;
    logic [31:0] data;
    load_grouped_model();
    set_pclk(pclk_run_ns);
    mready_level = 1'b1;

    // presetn mid-traffic: admitted documents finish, admission closes
    for (int round = 0; round < 8; round++) begin
      quick_pclk();
      reg_write(REG_LOAD_ADDR, load_addr(round, SPACE_HOT, 9));
      reg_write(REG_LOAD_DATA_HI, 32'hABCD_0000 + round);
      set_enable(1'b1);
      set_pclk(pclk_run_ns);
      if (round == 3) mready_random = 1'b1;
      mready_percent = 40;
      fork
        send_pool(round * 5, 40, 0);
        begin
          clk_cycles(60 + 37 * round);
          apb_reset_begin();
          #40.0;
          presetn = 1'b1;
          // First access right after release completes normally
          reg_check(REG_CTRL, 32'd0, 32'd1);
          clk_cycles(200);
          if (in_doc) fail("document left unfinished after presetn");
          stream_abort = 1'b1;
        end
      join
      stream_abort = 1'b0;
      mready_random = 1'b0;
      mready_level = 1'b1;
      quick_pclk();
      wait_results(5000);
      reg_check(REG_STATUS, STATUS_EMPTY);
      reg_check(REG_LOAD_ADDR, 32'd0, LOAD_ADDR_MASK);
      reg_check(REG_LOAD_DATA_HI, 32'd0);
      check_counters();
    end

    // presetn after the last beat, result held until STATUS has shown it
    quick_pclk();
    set_enable(1'b1);
    set_pclk(pclk_run_ns);
    mready_level = 1'b0;
    send_pool(9, 1, 0);
    apb_reset_begin();
    #40.0;
    presetn = 1'b1;
    wait_result_shown(2000);
    reg_check(REG_STATUS, STATUS_HELD);
    reg_check(REG_CTRL, 32'd0, 32'd1);
    mready_level = 1'b1;
    wait_results(2000);
    reg_check(REG_STATUS, STATUS_EMPTY);

    // presetn swept across each cycle of a transfer
    for (int step = 0; step < 96; step++) begin
      kind = step % 3;
      nominal_pclk();
      ctrl_uncertain = 1'b1;
      fork
        begin
          if (kind == 0) reg_write(REG_CTRL, 32'd1, EITHER);
          else if (kind == 1) reg_write(REG_LOAD_ADDR, 32'h0005_1234, EITHER);
          else reg_read(REG_DOC_COUNT, data, EITHER);
          if (apb_done && apb_error) fail("access refused with rst_n high");
        end
        begin
          #(0.2 + 0.97 * step);
          apb_reset_begin();
          #40.0;
          presetn = 1'b1;
        end
      join
      ctrl_uncertain = 1'b0;
      // First access after release
      quick_pclk();
      reg_check(REG_TREES, params[0]);
      reg_check(REG_CTRL, 32'd0, 32'd1);
      reg_check(REG_STATUS, STATUS_EMPTY);
      reg_check(REG_LOAD_ADDR, 32'd0, LOAD_ADDR_MASK);
    end

    // Exact release of presetn
    set_pclk(pclk_run_ns);
    check_apb_release();
    quick_pclk();
    reg_check(REG_CTRL, 32'd0, 32'd1);
    reg_check(REG_STATUS, STATUS_EMPTY);
    check_counters();
    set_enable(1'b1);
    send_pool(0, 8, 0);
    wait_results(5000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: both resets, and rst_n across APB transfers
  // ------------------------------------------------------------------------

  task automatic test_both_resets();
    int          kind;
    realtime     fall;
    logic [31:0] data;
    load_grouped_model();
    set_pclk(pclk_run_ns);
    mready_percent = 70;
    mready_random = 1'b1;

    // Both together at the minimum length, mid-traffic and mid-transfer
    for (int round = 0; round < 8; round++) begin
      quick_pclk();
      set_enable(1'b1);
      reg_write(REG_LOAD_ADDR, load_addr(round, SPACE_NODE, 100 + round));
      set_pclk(pclk_run_ns);
      fork
        send_pool(round * 3, 12, 0);
        begin
          clk_cycles(50 + 29 * round);
          reg_write(REG_LOAD_DATA_HI, 32'h1357_0000 + round, EITHER);
        end
        begin
          clk_cycles(52 + 29 * round);
          #(0.17 * round);
          core_reset_begin();
          if (round % 3 == 1) #5.0;
          apb_reset_begin();
          #40.0;
          presetn = 1'b1;
          if (round % 3 == 2) #7.0;
          core_reset_end();
        end
      join
      first_access_after_core_reset((round + 11) % pool_docs);
      quick_pclk();
      wait_results(5000);
      set_enable(1'b0);
      check_reset_values(32'd0, bench_doc_count);
    end

    // rst_n swept across each cycle of a clk-pclk transfer
    for (int step = 0; step < 96; step++) begin
      kind = step % 3;
      if (kind == 1) reg_write(REG_LOAD_ADDR, load_addr(TILES - 1, SPACE_NODE, 1023));
      nominal_pclk();
      fork
        begin
          if (kind == 0) reg_write(REG_CTRL, 32'd1, EITHER);
          else if (kind == 1) reg_write(REG_LOAD_DATA, 32'h0000_0000, EITHER);
          else reg_read(REG_DOC_COUNT, data, EITHER);
        end
        begin
          ctrl_uncertain = 1'b1;
          #(0.2 + 0.97 * step);
          fall = $realtime;
          core_reset_begin();
          #40.0;
          core_reset_end();
        end
      join
      if (apb_done && apb_done_time > fall + 4.0 * pclk_ns && !apb_error)
        fail($sformatf("step %0d: access ended %0.1f ns into rst_n without pslverr",
                       step, apb_done_time - fall));
      quick_pclk();
      pclk_cycles(5);
      ctrl_uncertain = 1'b0;
      // A request left over from before the reset must not act after it
      reg_check(REG_CTRL, 32'd0, 32'd1);
      reg_check(REG_STATUS, STATUS_EMPTY);
      reg_check(REG_LOAD_ADDR, 32'd0, LOAD_ADDR_MASK);
      if (step % 16 == 15) begin
        set_enable(1'b1);
        send_pool(step, 3, 0);
        wait_results(5000);
        set_enable(1'b0);
      end
    end
    mready_random = 1'b0;
    mready_level = 1'b1;
    set_enable(1'b1);
    send_pool(20, 8, 0);
    wait_results(5000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: miss queue double pushes
  // ------------------------------------------------------------------------

  // The queue model walks every tree down a chain of records in node bank
  // 0. Each tree's root picks, by document, one of two chains, which differ
  // only in the bank of the level-5 record (0 or 3). Both lanes then meet
  // at bank 0 and at the leaf bank in the same cycles, so that a lane can
  // lose both in one cycle and push two trees into its miss queue. The
  // pool goes in back to back.
  task automatic test_queues();
    bit sending;
    int quiet;
    int last_seen;
    read_images("queues", "queues");
    model_score = queue_score;
    load_model();
    set_pclk(pclk_run_ns);
    set_enable(1'b1);
    sending = 1'b1;
    fork
      begin
        send_pool(0, pool_docs, 0);
        sending = 1'b0;
      end
      // A tree lost from its miss queue never adds its leaf, and its
      // document then holds the stream for good, so the run stops here
      // rather than at the watchdog.
      begin
        quiet = 0;
        last_seen = results_seen;
        while (sending) begin
          @(posedge clk);
          if (results_seen != last_seen || expect_word.size() == 0) quiet = 0;
          else quiet++;
          last_seen = results_seen;
          if (quiet == QUEUE_WAIT) begin
            fail($sformatf("no result for %0d cycles with %0d documents outstanding",
                           QUEUE_WAIT, expect_word.size()));
            stream_abort = 1'b1;
          end
        end
      end
    join
    stream_abort = 1'b0;
    wait_results(QUEUE_WAIT);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    real watchdog_us;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 16'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    mready_level = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 10'd0;
    errors = 0;
    checking = 1'b0;
    results_seen = 0;
    bench_doc_count = 0;
    bench_frame_errors = 0;
    stream_abort = 1'b0;
    src_docs_started = 0;
    src_lasts_taken = 0;
    src_beat0_taken = 1'b0;
    admissions = 0;
    s_handshakes = 0;
    ctrl_enable = 1'b0;
    ctrl_uncertain = 1'b0;
    admit_grace = 0;
    in_doc = 1'b0;
    monitor_beat = 0;
    core_fresh = 1'b1;
    mready_random = 1'b0;
    mready_percent = 100;
    core_edges = 1000;
    presetn_edges = 1000;
    release_edges = 3;
    core_release_time = 0.0;
    result_held = 1'b0;
    result_take_time = 0.0;
    tvalid_seen = 1'b0;
    tvalid_change_time = 0.0;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_rdata = 32'd0;
    apb_done_time = 0.0;
    apb_state = APB_IDLE;
    apb_edges = 0;
    apb_start_edge = 0;
    apb_issued = 0;
    apb_finished = 0;

    // Options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h2545_F491;
    void'($value$plusargs("seed=%d", rng_state));
    if (rng_state == 32'd0) rng_state = 32'h2545_F491;
    next_tag = rng_state[15:0];
    // Nominal pclk in the reset runs around each reset; elsewhere a faster
    // one shortens the runs. Model writes go faster still, since the
    // tiles pace them, but a LOAD_DATA read at that speed would take more
    // than 16 pclk cycles.
    pclk_fast_ns = 2.137;
    pclk_load_ns = 1.5;
    if (test_name == "core_reset" || test_name == "apb_reset" || test_name == "both_resets")
      pclk_run_ns = 10.0;
    else
      pclk_run_ns = pclk_fast_ns;
    void'($value$plusargs("pclk_ns=%f", pclk_run_ns));
    // A run given its own pclk keeps it throughout, as the power run does
    if ($test$plusargs("pclk_ns=")) begin
      pclk_load_ns = pclk_run_ns;
      set_pclk(pclk_run_ns);
    end else begin
      set_pclk(pclk_fast_ns);
    end
    watchdog_us = 2000.0;
    $display("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, pclk_run_ns);

    // Cases
    // Entries that the file leaves out read all ones, since a two-state
    // simulator has no unknown to show them
    for (int index = 0; index < 16; index++) params[index] = '1;
    $readmemh({CASES, "params.hex"}, params);
    $readmemh({CASES, "docs.hex"}, doc_beats);
    $readmemh({CASES, "full_score.hex"}, full_score);
    $readmemh({CASES, "light_score.hex"}, light_score);
    $readmemh({CASES, "delta_score.hex"}, delta_score);
    $readmemh({CASES, "grouped_score.hex"}, grouped_score);
    $readmemh({CASES, "queues_score.hex"}, queue_score);
    $readmemh({CASES, "frame.hex"}, frame_case);
    $readmemh({CASES, "delta.hex"}, delta_write);
    $readmemh({CASES, "probe.hex"}, doc_beats, POOL_MAX * 32);
    $readmemh({CASES, "probe_score.hex"}, probe_score);
    $readmemh({CASES, "fill.hex"}, doc_beats, (POOL_MAX + PROBE_MAX) * 32);
    $readmemh({CASES, "fill_score.hex"}, fill_score);
    $readmemh({CASES, "fill_count.hex"}, fill_count);
    for (int index = 0; index < STEPS_MAX * 512; index++) fill_hot[index] = 33'd0;
    $readmemh({CASES, "fill_hot.hex"}, fill_hot);
    pool_docs = int'(params[1]);
    frame_count = int'(params[2]);
    delta_count = int'(params[3]);
    drain_docs = int'(params[4]);
    probe_docs = int'(params[5]);
    fill_steps = int'(params[7]);
    short_case = 0;
    for (int index = frame_count - 1; index >= 0; index--)
      if (frame_case[index][47:40] > 1 && frame_case[index][47:40] < 32) short_case = index;
    if ($isunknown(params[8]) || params[8][31:24] != 8'd0 || pool_docs < 16 ||
        pool_docs > POOL_MAX || probe_docs > PROBE_MAX || fill_steps > STEPS_MAX) begin
      $display("BENCH FAIL: case files in %s missing or unreadable", CASES);
      $fatal(1, "BENCH FAIL");
    end

    start_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name,
                       watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset of both domains; nothing is judged before it acts
    #100.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    pclk_cycles(6);
    clk_cycles(4);
    checking = 1'b1;
    check_reset_values(32'd0, 32'd0);

    case (test_name)
      "workload":    test_workload();
      "worst":       test_worst();
      "backpressure": test_backpressure();
      "framing":     test_framing();
      "load":        test_load();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "queues":      test_queues();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(50);
    if (expect_word.size() != 0) fail($sformatf("%0d results never came", expect_word.size()));
    $display("%0d documents admitted, %0d results checked, %0.1f us simulated",
             admissions, results_seen, $realtime / 1000.0);
    finish_run();
  end

endmodule
