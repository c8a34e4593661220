// ==========================================================================
// gbdt_trees_tb.sv  Testbench of the scorer built with 12 to 15 trees
// ==========================================================================

module gbdt_trees_tb #(
  parameter int TREES = 12
);

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Build, register map and case files
  // ------------------------------------------------------------------------

  localparam int TILES     = 8;
  localparam int HOT_WORDS = 64;
  localparam int ABSENT    = HOT_WORDS - 4 * TREES;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h00C;
  localparam logic [11:0] REG_DOC_COUNT    = 12'h010;
  localparam logic [11:0] REG_TREES        = 12'h014;
  localparam logic [11:0] REG_LOAD_ADDR    = 12'h020;
  localparam logic [11:0] REG_LOAD_DATA_HI = 12'h024;
  localparam logic [11:0] REG_LOAD_DATA    = 12'h028;

  localparam logic [31:0] ID_VALUE     = 32'h4742_4454;
  localparam logic [31:0] STATUS_EMPTY = 32'h0000_0003;

  localparam int SPACE_NODE = 0;
  localparam int SPACE_LEAF = 1;
  localparam int SPACE_HOT  = 2;

  localparam int POOL_MAX    = 64;
  localparam int STREAM_DOCS = 160;
  localparam int RATE_FIRST  = 32;
  localparam int APB_LIMIT   = 16;
  localparam int DRAIN_READS = 64;
  localparam int QUIET_MAX   = 3000;
  localparam int SHOWN_MAX   = 8;

  // max(32, 2.5 x TREES) cycles, held in half cycles so that odd counts
  // are not rounded up
  localparam int HALF_INTERVAL = 5 * TREES > 64 ? 5 * TREES : 64;

  localparam string ABSENT_TREES = TREES == 15 ? "tree 15" : TREES == 14 ? "trees 14 and 15"
                                 : TREES == 13 ? "trees 13 to 15" : "trees 12 to 15";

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

  gbdt_scorer #(
    .TREES (TREES)
  ) dut (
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

  real         period_ns;
  real         pclk_ns;
  real         pclk_rated_ns;
  real         pclk_load_ns;
  real         drive_ns;
  bit          verbose;
  string       cases;
  bit          checking = 1'b0;
  int          errors = 0;
  int          check_errors [string];

  // Case data
  logic [31:0] params       [0:15];
  logic [63:0] doc_beats    [0:POOL_MAX*32-1];
  logic [31:0] pool_score   [0:POOL_MAX-1];
  logic [31:0] walked_score [0:POOL_MAX-1];
  logic [31:0] poison       [0:TILES*ABSENT-1];
  // Bit 32 or 64 marks a word that the case file holds
  logic [32:0] node_image   [0:TILES*1024-1];
  logic [64:0] leaf_image   [0:TILES*256-1];
  logic [32:0] hot_image    [0:TILES*HOT_WORDS-1];
  int          pool_docs;

  // Stream source
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
    logic        last;
    logic [7:0]  doc;
  } beat_t;

  beat_t       beat_queue   [$];
  beat_t       beat_next;
  bit          source_shows;
  logic [15:0] next_tag;

  // Monitors and scoreboard
  int          cycle;
  bit          in_doc;
  int          docs_taken;
  int          beats_taken;
  int          admit_cycle  [$];
  int          expect_doc   [$];
  logic [15:0] expect_tag   [$];
  int          results_seen;
  int          scores_wrong;
  int          scores_walked;

  // APB results
  logic        apb_error;
  logic [31:0] apb_rdata;
  realtime     apb_end_time;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------

  task automatic note(input string message);
    if (verbose) $display("%0.3f ns: %s", $realtime, message);
  endtask

  // Every error is counted, and the first few of each check are printed,
  // so that one failing check does not hide the others
  task automatic fail(input string check, input string message);
    errors++;
    if (!check_errors.exists(check)) check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= SHOWN_MAX)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, check, message);
  endtask

  task automatic finish_run();
    $display("%0d documents taken, %0d results checked, %0.1f us simulated", docs_taken,
             results_seen, $realtime / 1000.0);
    foreach (check_errors[check])
      $display("check %s: %0d errors", check, check_errors[check]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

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

  // The new period takes effect from the next pclk edge
  task automatic set_pclk(input real period);
    @(posedge pclk);
    pclk_ns = period;
    #0.01;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  always @(posedge clk) cycle++;

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------

  function automatic logic [31:0] load_addr(input int tile, input int space, input int address);
    return (32'(tile) << 16) | (32'(space) << 12) | 32'(address & 10'h3FF);
  endfunction

  // An access that follows one just completed starts its setup phase at
  // once, so the two go out back to back. Result in apb_error and apb_rdata.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    if ($realtime - apb_end_time > 0.02) begin
      @(posedge pclk);
      #0.01;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #0.01;
    apb_penable = 1'b1;
    cycles = 2;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && cycles < 4 * APB_LIMIT) begin
      @(posedge pclk);
      cycles++;
    end
    apb_error = apb_pslverr;
    apb_rdata = apb_prdata;
    if (apb_pready !== 1'b1)
      fail("apb", $sformatf("access to %h got no pready in %0d pclk cycles", address, cycles));
    else if (cycles > APB_LIMIT)
      fail("apb", $sformatf("access to %h took %0d pclk cycles", address, cycles));
    if (apb_error !== 1'b0 && apb_error !== 1'b1) fail("apb", "apb_pslverr unknown");
    #0.01;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input string check = "apb");
    apb_access(1'b1, address, data);
    if (apb_error !== 1'b0)
      fail(check, $sformatf("write of %h to %h ended with apb_pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input string check = "apb");
    apb_access(1'b0, address, 32'd0);
    if (apb_error !== 1'b0)
      fail(check, $sformatf("read of %h ended with apb_pslverr", address));
    data = apb_rdata;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input string check = "registers");
    logic [31:0] data;
    reg_read(address, data, check);
    if (data !== expected)
      fail(check, $sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Hot places of the absent trees
  // ------------------------------------------------------------------------

  // Each place is written, addressed again and read back, as software
  // would probe it, and must read zero with no apb_pslverr
  task automatic check_absent_trees();
    logic [31:0] data;
    logic [31:0] high;
    int          address;
    int          stored;
    stored = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < ABSENT; index++) begin
        address = 4 * TREES + index;
        reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_HOT, address), "read-back");
        reg_write(REG_LOAD_DATA, poison[tile * ABSENT + index], "read-back");
        reg_write(REG_LOAD_ADDR, load_addr(tile, SPACE_HOT, address), "read-back");
        reg_read(REG_LOAD_DATA, data, "read-back");
        reg_read(REG_LOAD_DATA_HI, high, "read-back");
        note($sformatf("tile %0d hot place %0d reads %h", tile, address, {high, data}));
        if ({high, data} !== 64'd0) begin
          stored++;
          fail("read-back", $sformatf("tile %0d hot place %0d (tree %0d node %0d) reads %h, expected 0",
                                      tile, address, address / 4, address % 4, {high, data}));
        end
      end
    end
    $display("hot places %0d to %0d of %0d tiles: %0d of %0d read back nonzero", 4 * TREES,
             HOT_WORDS - 1, TILES, stored, TILES * ABSENT);
  endtask

  // ------------------------------------------------------------------------
  // Model load
  // ------------------------------------------------------------------------

  function automatic logic [64:0] image_word(input int tile, input int space, input int address);
    if (space == SPACE_NODE) return {node_image[tile * 1024 + address][32], 32'd0,
                                     node_image[tile * 1024 + address][31:0]};
    if (space == SPACE_LEAF) return leaf_image[tile * 256 + address];
    return {hot_image[tile * HOT_WORDS + address][32], 32'd0,
            hot_image[tile * HOT_WORDS + address][31:0]};
  endfunction

  // Places that the case file leaves out are skipped with a LOAD_ADDR write
  task automatic load_space(input int tile, input int space, input int words);
    logic [64:0] word;
    logic [31:0] high;
    int          next;
    next = -1;
    for (int address = 0; address < words; address++) begin
      word = image_word(tile, space, address);
      if (!word[64]) continue;
      if (address != next) reg_write(REG_LOAD_ADDR, load_addr(tile, space, address), "load");
      if (space == SPACE_LEAF && (next < 0 || word[63:32] != high)) begin
        high = word[63:32];
        reg_write(REG_LOAD_DATA_HI, high, "load");
      end
      reg_write(REG_LOAD_DATA, word[31:0], "load");
      next = address + 1;
    end
  endtask

  // The model goes in on a fast pclk, because the tiles pace the writes and
  // at the rated pclk the load takes most of a minute to simulate
  task automatic load_model();
    realtime start;
    start = $realtime;
    set_pclk(pclk_load_ns);
    for (int tile = 0; tile < TILES; tile++) begin
      load_space(tile, SPACE_NODE, 1024);
      load_space(tile, SPACE_LEAF, 256);
      load_space(tile, SPACE_HOT, 4 * TREES);
    end
    set_pclk(pclk_rated_ns);
    $display("%0d-tree model loaded in %0.1f us", TREES, ($realtime - start) / 1000.0);
  endtask

  // The last stored tree and one node and leaf word in every tile. A node
  // or leaf pick that the model leaves empty moves on to the next stored
  // place, since the compiler fills a different set at each tree count.
  task automatic check_model_sample();
    logic [31:0] data;
    logic [31:0] high;
    logic [64:0] word;
    int          space;
    int          address;
    int          places;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int pick = 0; pick < 5; pick++) begin
        space = pick < 3 ? SPACE_HOT : pick == 3 ? SPACE_NODE : SPACE_LEAF;
        address = pick < 3 ? 4 * (TREES - 1) + pick : pick == 3 ? 97 * tile + 33 : 23 * tile + 5;
        places = pick == 3 ? 1024 : 256;
        word = image_word(tile, space, address);
        for (int step = 1; pick >= 3 && !word[64] && step < places; step++) begin
          address = (address + 1) % places;
          word = image_word(tile, space, address);
        end
        if (!word[64]) begin
          fail("model", $sformatf("tile %0d space %0d place %0d is not in the case files", tile,
                                  space, address));
          continue;
        end
        reg_write(REG_LOAD_ADDR, load_addr(tile, space, address), "model");
        reg_read(REG_LOAD_DATA, data, "model");
        reg_read(REG_LOAD_DATA_HI, high, "model");
        if ({high, data} !== word[63:0])
          fail("model", $sformatf("tile %0d space %0d place %0d reads %h, expected %h", tile,
                                  space, address, {high, data}, word[63:0]));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Stream source
  // ------------------------------------------------------------------------

  task automatic queue_doc(input int doc);
    beat_t beat;
    for (int number = 0; number < 32; number++) begin
      beat.data  = doc_beats[doc * 32 + number];
      beat.user  = (number == 0) ? next_tag : 16'(number);
      beat.last  = (number == 31);
      beat.doc   = 8'(doc);
      beat_queue.push_back(beat);
    end
    next_tag++;
  endtask

  // The source drives a quarter period after each edge, from the
  // handshake sampled at that edge, and holds a beat until it is taken
  always @(posedge clk) begin
    logic offered;
    logic ready;
    offered = s_axis_tvalid;
    ready = s_axis_tready;
    #(drive_ns);
    if (source_shows && offered && ready === 1'b1) source_shows = 1'b0;
    if (!source_shows && beat_queue.size() != 0) begin
      beat_next = beat_queue.pop_front();
      source_shows = 1'b1;
    end
    s_axis_tvalid = source_shows;
    s_axis_tdata  = beat_next.data;
    s_axis_tuser  = beat_next.user;
    s_axis_tlast  = beat_next.last;
  end

  // ------------------------------------------------------------------------
  // Input monitor
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!checking || !rst_n) begin
      in_doc = 1'b0;
    end else begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) fail("stream", "s_axis_tready unknown");
      if (in_doc && s_axis_tvalid && s_axis_tready !== 1'b1)
        fail("stream", $sformatf("beat of admitted document %0d stalled", docs_taken - 1));
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (!in_doc) begin
          admit_cycle.push_back(cycle);
          expect_doc.push_back(int'(beat_next.doc));
          expect_tag.push_back(s_axis_tuser);
          docs_taken++;
        end
        beats_taken++;
        in_doc = !s_axis_tlast;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result monitor
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [63:0] expected;
    int          doc;
    bit          walked;
    if (checking && rst_n) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (m_axis_tlast !== 1'b1) fail("scores", "m_axis_tlast low on a result");
        if (expect_doc.size() == 0) begin
          fail("scores", $sformatf("result %h with no document outstanding", m_axis_tdata));
        end else begin
          doc = expect_doc.pop_front();
          expected = {16'd0, expect_tag.pop_front(), pool_score[doc]};
          if (m_axis_tdata !== expected) begin
            walked = (m_axis_tdata === {expected[63:32], walked_score[doc]});
            scores_wrong++;
            scores_walked += walked;
            fail("scores", $sformatf("result %0d (document %0d) is %h, expected %h%s",
                                     results_seen, doc, m_axis_tdata, expected,
                                     walked ? {", the sum with ", ABSENT_TREES, " walked"} : ""));
          end
        end
        results_seen++;
      end else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("scores", "m_axis_tvalid unknown");
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stream run
  // ------------------------------------------------------------------------

  task automatic wait_stream();
    int quiet;
    int beats_before;
    int results_before;
    quiet = 0;
    while ((beat_queue.size() != 0 || source_shows || expect_doc.size() != 0) && quiet < QUIET_MAX) begin
      beats_before = beats_taken;
      results_before = results_seen;
      clk_cycles(1);
      quiet = (beats_taken != beats_before || results_seen != results_before) ? 0 : quiet + 1;
    end
    if (beat_queue.size() != 0 || source_shows)
      fail("stream", $sformatf("%0d beats left untaken after %0d quiet cycles",
                               beat_queue.size() + source_shows, QUIET_MAX));
    if (expect_doc.size() != 0)
      fail("scores", $sformatf("%0d results missing after %0d quiet cycles", expect_doc.size(),
                               QUIET_MAX));
    clk_cycles(4);
  endtask

  // The interval is the mean spacing of beat 0 over the documents after
  // the first RATE_FIRST, with the source never idle and results taken at
  // once
  task automatic run_stream();
    int  span;
    real cycles;
    for (int number = 0; number < STREAM_DOCS; number++) queue_doc(number % pool_docs);
    wait_stream();
    if (admit_cycle.size() != STREAM_DOCS) begin
      fail("rate", $sformatf("%0d of %0d documents taken", admit_cycle.size(), STREAM_DOCS));
      return;
    end
    span = admit_cycle[STREAM_DOCS - 1] - admit_cycle[RATE_FIRST];
    cycles = real'(span) / (STREAM_DOCS - 1 - RATE_FIRST);
    $display("document interval %0.2f cycles over documents %0d to %0d, promised %0.1f", cycles,
             RATE_FIRST, STREAM_DOCS - 1, HALF_INTERVAL / 2.0);
    $display("scores: %0d of %0d results wrong, %0d of them the sum with %s walked",
             scores_wrong, results_seen, scores_walked, ABSENT_TREES);
    if (2 * span > HALF_INTERVAL * (STREAM_DOCS - 1 - RATE_FIRST))
      fail("rate", $sformatf("%0.2f cycles a document, over %0.1f", cycles, HALF_INTERVAL / 2.0));
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    logic [31:0] status;
    int          reads;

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
    apb_end_time = -1.0;
    source_shows = 1'b0;
    beat_next = '0;
    cycle = 0;
    in_doc = 1'b0;
    docs_taken = 0;
    beats_taken = 0;
    results_seen = 0;
    scores_wrong = 0;
    scores_walked = 0;
    next_tag = 16'h7E00;

    // Options
    verbose = $test$plusargs("verbose");
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    pclk_rated_ns = 10.0;
    void'($value$plusargs("pclk_ns=%f", pclk_rated_ns));
    pclk_load_ns = 1.5;
    void'($value$plusargs("pclk_load_ns=%f", pclk_load_ns));
    pclk_ns = pclk_rated_ns;
    drive_ns = period_ns / 4.0;
    $display("TREES %0d, clk %0.3f ns, pclk %0.3f ns, %0.3f ns for the model load", TREES,
             period_ns, pclk_rated_ns, pclk_load_ns);

    // Cases
    cases = $sformatf("tests/cases/trees%0d_", TREES);
    if (TREES < 12 || TREES > 15) begin
      $display("BENCH FAIL: TREES %0d, the bench takes 12 to 15", TREES);
      $fatal(1, "BENCH FAIL");
    end

    // Entries that the files leave out read all ones, since a two-state
    // simulator has no unknown to show them
    for (int index = 0; index < 16; index++) params[index] = '1;
    for (int index = 0; index < TILES * 1024; index++) node_image[index] = 33'd0;
    for (int index = 0; index < TILES * 256; index++) leaf_image[index] = 65'd0;
    for (int index = 0; index < TILES * HOT_WORDS; index++) hot_image[index] = 33'd0;
    $readmemh({cases, "params.hex"}, params);
    $readmemh({cases, "docs.hex"}, doc_beats);
    $readmemh({cases, "score.hex"}, pool_score);
    $readmemh({cases, "walked_score.hex"}, walked_score);
    $readmemh({cases, "poison.hex"}, poison);
    $readmemh({cases, "node.hex"}, node_image);
    $readmemh({cases, "leaf.hex"}, leaf_image);
    $readmemh({cases, "hot.hex"}, hot_image);
    pool_docs = int'(params[1]);
    if (params[0] !== 32'(TREES) || pool_docs < 16 || pool_docs > POOL_MAX ||
        params[2] != 32'(ABSENT) || $isunknown(poison[TILES * ABSENT - 1])) begin
      $display("BENCH FAIL: case files %s* missing, unreadable or not for %0d trees", cases, TREES);
      $fatal(1, "BENCH FAIL");
    end

    start_clocks();
    fork
      begin
        #3000000.0;
        fail("watchdog", "still running after 3000 us");
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    #100.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    #(5.0 * pclk_ns);
    checking = 1'b1;

    // Tree count and drained state
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_TREES, 32'(TREES));
    $display("TREES reads %0d", apb_rdata);
    reg_write(REG_CTRL, 32'd0);
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (status[0] !== 1'b1 && reads < DRAIN_READS);
    if (status[0] !== 1'b1) fail("registers", $sformatf("STATUS reads %h after %0d reads", status, reads));

    check_absent_trees();
    load_model();
    check_model_sample();

    reg_write(REG_CTRL, 32'd1);
    run_stream();
    reg_write(REG_CTRL, 32'd0);
    reg_check(REG_DOC_COUNT, 32'(STREAM_DOCS));
    reg_check(REG_FRAME_ERRORS, 32'd0);
    reg_check(REG_STATUS, STATUS_EMPTY);

    clk_cycles(50);
    finish_run();
  end

endmodule
