// ==========================================================================
// icg_model_check.sv  Clock gate models against the Liberty latch
// ==========================================================================

`timescale 1ns / 100ps

module icg_model_check;

  import icg_liberty::*;

  localparam int CELLS = 2;
  localparam int SLOTS = 7;

  logic clk = 1'b0;
  logic ena = 1'b0;
  logic se  = 1'b0;

  // --------------------------------------------------------------------------
  // Models under check
  // --------------------------------------------------------------------------

  logic [CELLS-1:0] model_clock;
  int               model_rises [CELLS];

  ICGx1_ASAP7_75t_R u_x1 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(model_clock[0]));
  ICGx4_ASAP7_75t_R u_x4 (.CLK(clk), .ENA(ena), .SE(se), .GCLK(model_clock[1]));

  always @(posedge model_clock[0]) model_rises[0]++;
  always @(posedge model_clock[1]) model_rises[1]++;

  // --------------------------------------------------------------------------
  // Liberty latch
  // --------------------------------------------------------------------------

  // The reference steps after each single change, in the order the stimulus
  // makes them, so that it never depends on how the simulator orders events
  // within a time step.
  logic [CELLS-1:0] node          = '0;
  logic [CELLS-1:0] liberty_clock = '0;
  int               liberty_rises [CELLS];

  task automatic settle();
    logic [CELLS-1:0] last;

    last = liberty_clock;
    for (int pass = 0; pass < 4; pass++) begin
      node[0] = ICGx1_ASAP7_75t_R_IQ(clk, ena, se, node[0]);
      node[1] = ICGx4_ASAP7_75t_R_IQ(clk, ena, se, node[1]);
    end
    liberty_clock[0] = ICGx1_ASAP7_75t_R_GCLK(clk, ena, se, node[0]);
    liberty_clock[1] = ICGx4_ASAP7_75t_R_GCLK(clk, ena, se, node[1]);
    for (int gate = 0; gate < CELLS; gate++) begin
      if (!last[gate] && liberty_clock[gate]) liberty_rises[gate]++;
    end
  endtask

  // Changes made by nonblocking assignment land after the blocking ones
  always @(ena or se) settle();

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  int    compared   = 0;
  int    mismatches = 0;
  int    cycles     = 0;
  string gate_name [CELLS] = '{"ICGx1_ASAP7_75t_R", "ICGx4_ASAP7_75t_R"};

  task automatic compare(input string phase, input logic [2*SLOTS-1:0] pattern);
    for (int gate = 0; gate < CELLS; gate++) begin
      compared++;
      if (model_clock[gate] !== liberty_clock[gate] || model_rises[gate] != liberty_rises[gate]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH %s cycle %0d (%s), enables %b: GCLK %b against %b, rising edges %0d against %0d",
                   gate_name[gate], cycles, phase, pattern, model_clock[gate], liberty_clock[gate],
                   model_rises[gate], liberty_rises[gate]);
        end
        liberty_rises[gate] = model_rises[gate];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // One clock cycle of 10 ns
  // --------------------------------------------------------------------------

  // Enable pair {SE, ENA} taken at each slot:
  //   0  rising edge's time step, after the edge (blocking)
  //   1  rising edge's time step, after the edge (nonblocking, as from a flop)
  //   2  high phase, 3 ns
  //   3  falling edge's time step, ahead of the edge
  //   4  falling edge's time step, after the edge
  //   5  low phase, 7 ns
  //   6  low phase, 9 ns
  // With +bad_enable, slot 0 moves ahead of the rising edge in its time step,
  // which breaks the condition and must be seen to fail.
  bit bad_enable;

  task automatic run_cycle(input logic [2*SLOTS-1:0] pattern);
    if (bad_enable) begin
      {se, ena} = pattern[1:0];
      settle();
      clk = 1'b1;
      settle();
    end
    else begin
      clk = 1'b1;
      settle();
      {se, ena} = pattern[1:0];
      settle();
    end
    {se, ena} <= pattern[3:2];
    #1 compare("high, after the edge", pattern);

    #2 {se, ena} = pattern[5:4];
    settle();
    #1 compare("high", pattern);

    #1 {se, ena} = pattern[7:6];
    settle();
    clk = 1'b0;
    settle();
    {se, ena} = pattern[9:8];
    settle();
    #1 compare("low, after the falling edge", pattern);

    #1 {se, ena} = pattern[11:10];
    settle();
    #1 compare("low", pattern);

    #1 {se, ena} = pattern[13:12];
    settle();
    #0.5 compare("low, before the edge", pattern);
    #0.5 cycles++;
  endtask

  // --------------------------------------------------------------------------
  // Every pattern from every enable pair left by the cycle before, then
  // random cycles
  // --------------------------------------------------------------------------

  int    random_cycles = 100000;
  string note;

  initial begin
    bad_enable = $test$plusargs("bad_enable");
    void'($value$plusargs("random=%d", random_cycles));
    settle();

    #10;
    for (int entering = 0; entering < 4; entering++) begin
      for (int pattern = 0; pattern < (1 << (2 * SLOTS)); pattern++) begin
        run_cycle({SLOTS{entering[1:0]}});
        run_cycle(pattern[2*SLOTS-1:0]);
      end
    end
    for (int cycle = 0; cycle < random_cycles; cycle++) begin
      run_cycle((2 * SLOTS)'($urandom));
    end

    note = bad_enable ? ", enables ahead of the edge" : "";
    $display("%s %0d cycles, %0d comparisons, %0d mismatches, rising edges %0d and %0d%s",
             mismatches == 0 ? "PASSED" : "FAILED", cycles, compared, mismatches,
             liberty_rises[0], liberty_rises[1], note);
    if (mismatches != 0) $fatal(1, "clock gate model differs from the Liberty latch");
    $finish;
  end

endmodule
