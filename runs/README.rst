.. ==========================================================================
.. README.rst  Table of layout and sign-off runs
.. ==========================================================================

=================================
Rotala-GBDT scorer: run record
=================================

1 Runs
======

Each run is named by level and number (T for the tile, S for the scorer top, I
for an IR check of the top alone, F for a flat run across both levels, C for
the project's own checks, R for make signoff from a clean clone, B for the
testbench under the sign-off command, E for the routed ECO stage, H for make
handoff, M for the fix in metal, P for a power check alone, Q for a run of
the proofs, D for a layout of the tall derivative top). Slack is at SS for setup and at FF for hold, in ps, with clocks
still ideal before the clock tree. Area is the placed cell and macro area. A
dash means the stage did not produce the figure. For T1 only the utilization
of the core was kept.

.. table::

   ====  =========================  =====================  ======  =====  ======  ========  =====  ==========
   Run   Change                     Stage reached          WNS     TNS    Hold    Overflow  DRC    Area (um2)
   ====  =========================  =====================  ======  =====  ======  ========  =====  ==========
   T1    first synthesis, 288       placement              +5.95   0      +3.09   \-        \-     52.4%
         clock gates, 112 x 106
   T2    six clock gates            placement              +28.35  0      \-      \-        \-     6,360
   T3    tile 115 x 109 um          placement              +44.45  0      -1.89   \-        \-     6,351
   T4    scan, clock tree,          sign-off, FAIL         +89.3   0      +12.2   0         0      \-
         routing, GDS               (IR 0.88%)
   T5    strap pitch halved         sign-off, FAIL         +53.2   0      +7.4    0         0      3,884
                                    (stale GDS)
   T6    scan drivers, GDS          sign-off, OPEN         +77.4   0      +12.6   0         0      3,908
         rebuilt with the
         database
   T7    all bench runs at the      sign-off, PASS         +77.4   0      +12.6   0         0      3,908
         tile, assertions wait
         for reset
   S1    top on T1 views, spine     placement, trial       +67.5   0      -5.35   84        \-     \-
         24 um                      global route
   S2    top on T3 views, ready     placement              +68.27  0      -5.60   \-        \-     102,569
         decided from the port
   S3    scan, clock tree,          sign-off, FAIL         +5.3    0      +2.8    0         0      \-
         routing, GDS               (gatesim, levels)
   S4    power at 10 ns pclk,       power, IR, levels      \-      \-     \-      \-        \-     \-
         tile signed off            (IR 2.14%)
   I1    bump feeds on the old      IR, FAIL (2.45% VDD,   \-      \-     \-      \-        \-     \-
         grid                       3.58% VSS)
   I2    M7 every 5.4 um, M8 and    IR, PASS (1.30% VDD,   +22.2   0      +9.9    0         0      \-
         M9 2 um every 6.4 um,      1.23% VSS)
         skid entry fix
   F1    first flat run, T7 tile    flat timing, PASS      +22.7   0      +9.4    \-        \-     \-
         and I2 top
   T8    port budgets revised       sign-off, PASS         +51.8   0      +11.8   0         0      3,921
         from F1
   F2    flat run after the         flat timing, PASS      +17.1   0      +7.1    \-        \-     \-
         revision, T8 and S5
   S5    top on T8 views            sign-off, PASS         +16.6   0      +7.8    0         0      2,349
   R1    make signoff, clean clone  sign-off, tile PASS,   +51.8   0      +11.8   0         0      \-
                                    top FAIL (no TT view)
   R2    top sign-off builds every  sign-off, PASS at      +16.6   0      +7.8    0         0      2,349
         tile view                  both levels, checks
                                    pass
   H1    make handoff from a clean  hand-off checks, PASS  \-      \-     \-      \-        \-     \-
         clone, R2's layouts
   E1    ECO stage on T8's routed   ECO, nothing to        +29.5   0      +12.1   0         \-     \-
         tile, both modes           repair
   E2    ECO stage on S5's routed   ECO, nothing to        +15.2   0      +7.2    0         \-     \-
         top, both modes            repair
   E3    tile ECO at a 900 ps       ECO, 13 setup misses   +5.7    0      +11.3   0         0      \-
         clock, scratch copy        repaired
   S6a   ``scan_en`` free in        timing, FAIL           +16.6   0      +7.8    \-        \-     \-
         shift, false paths         (constrained)
         across clocks
   S6b   ``scan_en`` against clk    timing, FAIL           +16.6   0      +7.8    \-        \-     \-
         alone                      (crossings)
   T9    ``scan_en`` timed in       sign-off, FAIL         +51.8   0      +11.8   0         0      3,921
         shift, views with its      (record)
         arcs
   F3    flat run with ``scan_en``  flat timing, PASS      +17.1   0      +7.1    \-        \-     \-
         timed in shift
   S6    top on T9's views,         sign-off, FAIL         +16.6   0      +7.8    0         0      2,349
         crossings in both modes    (record, levels)
   H2    make handoff on the T9     hand-off checks, PASS  \-      \-     \-      \-        \-     \-
         and S6 build
   R3    release: make signoff      sign-off, PASS at      +16.6   0      +7.8    0         0      2,349
         --release and make         both levels under the
         handoff, clean clone of    release bars, checks
         1941315                    and hand-off pass
   H3    abstracts cut clear of     hand-off checks and    \-      \-     \-      \-        0      \-
         their supply pins, top     sign-off subsets pass
         rebuilt on the cut tile
         abstract
   SP1   top spare groups on the    routed top, setup      -2.8    \-     \-      \-        \-     \-
         lattice and by the units   missed
   DC1   decap by one cycle's       sign-off subsets,      -6.6    \-     +11.3   0         0      \-
         charge, every gap filled   FAIL (top slack)
   T10   spares, decap at the       sign-off, PASS         +33.7   0      +3.4    0         0      4,015
         target impedance, LVT
         XOR2
   S7    top on T10, spares,        sign-off, PASS         +19.7   0      +1.9    0         0      2,490
         decap, REVISION
   T11   decap at least its target  timing subsets, PASS   +33.7   0      +3.4    0         0      \-
   S8    top on T11                 timing subsets, PASS   +11.3   0      +7.0    0         0      \-
   R4    release 1.1: make signoff  sign-off, PASS at      +11.3   0      +7.0    0         0      2,484
         --release and make         both levels under the
         handoff, clean clone of    release bars, checks
         47b0a45                    and hand-off pass
   M1    fix in metal, changed      routing session, M5    \-      \-     \-      \-        \-     \-
         nets on M2 to M4           wire of 2 nets lost
   M2    changed nets on M2 to M7   routing session, new   \-      \-     \-      \-        \-     \-
                                    wire on M5 to M7
   M3    M5 wire held as the net's  routing session, M5    \-      \-     \-      \-        5      \-
         own special wire           wire left floating
   M4    kept wire held, taps for   splice, 12 wiring      \-      \-     \-      \-        0      \-
         the new pins               faults
   M5    taps at ends, pruning,     splice clean, session  \-      \-     \-      \-        0      \-
         patches, overlaps cut      marks at freed pins
   M6    detached pins' wire out    sign-off subsets,      +9.8    0      +7.0    0         0      2,484
         of the session             PASS (frozen: 0
                                    changes on M5 to M9)
   R5    release 1.2: make signoff  sign-off, PASS at      +9.8    0      +7.0    0         0      2,484
         --release and make         both levels under the
         handoff, clean clone of    release bars, checks
         9060ba4                    and hand-off pass
   P1    release 1.2's tile, power  power check, 53.51 mW  \-      \-     \-      \-        \-     \-
         over the stream
   C2    SRAM clock check on        FAIL as expected, the  \-      \-     \-      \-        \-     \-
         release 1.2's tile         duty of each pin
   T12   an ICGx4 on each of the    sign-off, FAIL (power  +43.9   0      +8.8    0         0      3,969
         nine SRAM clock pins       41.47 mW)
   S9    top on T12                 sign-off, FAIL (power  +19.6   0      +10.3   0         0      2,474
                                    340.5 mW)
   T13   gates on the load port     power check, 40.94 mW  \-      \-     \-      \-        \-     \-
         and accumulators
   T14   gates on the miss queues   sign-off, FAIL (power  +31.0   0      +0.1    0         0      4,056
         and tree records           40.37 mW)
   S10   gates on the top's score   power and slack, own   -3.1    \-     +3.2    0         \-     \-
         FIFOs and load stations    logic 6.07 mW, setup
                                    -3.1 ps
   T15   leaf clusters of 24        sign-off, FAIL (power  +58.8   0      +12.1   0         0      3,981
         within 40 um               40.36 mW); flat skew
                                    53.2 ps
   S11   top on T15                 sign-off, FAIL (power  +10.7   0      +8.3    0         0      2,551
                                    331.7 mW)
   T16   a BUFx4 ahead of each      sign-off, FAIL (power  +51.8   0      +12.0   0         0      4,037
         SRAM gate                  40.41 mW); flat skew
                                    45.0 ps
   S12   top on T16                 sign-off, FAIL (power  +23.0   0      +3.5    0         0      2,451   
                                    332.2 mW)
   C3    SRAM clock check on T16,   pass; FAIL on both     \-      \-     \-      \-        \-     \-
         and on copies with one     copies
         enable tied
   R6    release 1.3: make signoff  sign-off, FAIL on the  +23.0   0      +3.5    0         0      2,451
         --release and make         open items alone;
         handoff, clean clone of    hand-off: pins moved
         ee41ae7
   T17   pins of both levels from   sign-off, OPEN (power  +12.2   0      +7.4    0         0      4,037
         release 1.2's pin tables   40.42 mW)
         (R8)
   S13   top on T17 (R8)            sign-off, FAIL         +21.9   0      +4.2    0         0      2,624
                                    (minimum period -2.4
                                    ps); flat offset 86.8
                                    ps
   R8    make signoff --record and  T17 and S13; checks    +12.2   0      +4.2    0         0      \-
         make handoff, clean clone  pass but the clock
         of 10fbc9f                 check
   T18   tile ECO repairs setup     slack subsets, PASS    +45.6   0      +7.2    \-        \-     \-
         under 25 ps
   S14   top on T18                 slack subsets, PASS    +16.3   0      +3.8    \-        \-     \-
                                    (minimum period +33.1
                                    ps); flat offset 77.1
                                    ps
   T19   SRAM clock buffers moved   sign-off, OPEN (power  +51.5   0      +13.3   0         0      4,024
         up the tree to the         40.35 mW)
         flops' mean arrival
   S15   top on T19                 sign-off, OPEN (power  +17.9   0      +7.4    0         0      2,460
                                    331.8 mW); flat
                                    offset 21.1 ps
   R9    make signoff --record and  T19 and S15; every     +17.9   0      +7.4    0         0      \-
         make handoff, clean clone  project check and the
         of c33d3f0                 hand-off pass
   R10   make signoff --release     FAIL on the power      +17.9   0      +7.4    0         0      \-
         and make handoff, clean    goals alone; record,
         clone of b0bf999           checks and hand-off
                                    pass
   T20   miss queues of two         sign-off, FAIL on the  +45.7   0      +8.0    0         0      3,920
         entries, isolated cache    record and the
         fill, cache gates for      pending row alone
         each four trees, lane      (power 39.48 mW)
         slot gates
   G1    trial: top gates on        slack subsets, PASS    +9.5    0      +10.9   \-        \-     \-
         release 1.3's tile views
   S16   top gates on T20           sign-off, FAIL on the  +1.1    0      +4.1    0         0      2,495
                                    record and the
                                    pending row (power
                                    321.0 mW); flat setup
                                    -1.5 ps
   S17   S16 with the step-down     sign-off; flat setup   +4.4    0      +4.1    0         0      \-
         along whole fabric input   +0.9 ps
         paths, route stage on
   R11   make signoff --record and  T20 and S17; both      +4.4    0      +4.1    0         0      \-
         make handoff, clean clone  levels PASS, SRAM
         of b0edea4                 clock check's build
                                    failed (fixed in
                                    7d30a92)
   R12   make signoff --release     both levels PASS,      +4.4    0      +4.1    0         0      \-
         and make handoff, clean    every check and the
         clone of 661903b           hand-off pass
   C4    monitored bench runs on    pass; FAIL on both     \-      \-     \-      \-        \-     \-
         the RTL, with two fault    copies
         copies
   Q1    make proof, single-clock   every task as          \-      \-     \-      \-        \-     \-
         method, survivor proofs    expected, 5 min 42 s
   Q2    survivor 27's proof in     every task as          \-      \-     \-      \-        \-     \-
         parts                      expected, 5 min 7 s
   R13   make signoff --record and  both levels PASS,      +4.4    0      +4.1    0         0      \-
         make handoff, clean clone  every check and the
         of 2963859                 hand-off pass
   R14   make signoff --release,    both levels PASS,      +4.4    0      +4.1    0         0      \-
         make handoff and make      every check, the
         proof, clean clone of      hand-off and every
         1ae1c30                    proof task pass
   F4    release 1.5's layouts      path table; flat       -78.2   \-     +20.8   \-        \-     \-
         (R14) re-timed at 833 ps   -78.2 in each tile
                                    (TNS -406 ns), -58.6
                                    top
   T21   release 1.5's tile RTL     flat +26.9; power      +26.9   0      +12.5   0         0      \-
         synthesized at 833 ps      39.58 mW at 943 ps,
                                    41.92 at 833
   S18   release 1.5's top RTL      flat -27.1 at the      -27.1   -800   +1.9    0         0      \-
         synthesized at 833 ps      fabric inputs
   S19   2.0 RTL: fabric port       flat -24.3             -24.3   -605   +2.4    0         0      \-
         register paths
   S20   LVT port buffers and hold  flat -2.7              -2.7    -4     +0.7    0         0      \-
         cells
   S21   LVT fabric registers,      flat +22.7; F6         +22.7   0      +1.4    0         0      \-
         hold repair without RVT
         buffers
   F6    T21 and S21 at 833 ps      budgets revised at     +22.7   0      +1.4    \-        \-     \-
                                    1200 MHz
   T22   revised tile budgets, S22  flat +4.5; skew 52.2   +4.5    0      +0.1    0         0      \-
         on its views               ps, FAIL
   T23   register clock gates       skew 63.0 ps, not      +5.0    0      +2.5    0         0      \-
         moved up the tree          kept
   T24   tile tree held to 35 ps    flat +0.6; sign-off    +0.6    0      +1.0    0         0      \-
         of skew, S23               top hold -0.7
   S24   ECO repairs hold where     top alone +0.9, hold   +0.9    0      +0.2    0         0      \-
         missed and pads            +0.2
   S25   LVT clock tree at the      flat +19.9, skew 47.8  +19.9   0      +6.4    0         0      \-
         top; F7                    ps; sign-off slack
                                    passes at both grades
   C5    fabric port bench on the   pass; FAIL on every    \-      \-     \-      \-        \-     \-
         2.0 RTL, eight fault       copy
         copies
   Q3    make proof on the 2.0      47 tasks as expected,  \-      \-     \-      \-        \-     \-
         RTL, survivor 98           8 min 9 s
   R15   make signoff --record and  all four               +19.9   0      +6.4    0         0      \-
         make handoff, clean clone  configurations PASS,
         of 0fcff55                 every check and the
                                    hand-off pass
   R16   make signoff --release     all four PASS, record  +19.9   0      +6.4    0         0      \-
         and make handoff, clean    matching; checks,
         clone of 7a7f94d; make     hand-off and 47 proof
         proof                      tasks pass
   D1    tall derivative as         clock tree             -103.2  -835   +6.7    \-        \-     102,770
         planned, four rows of two
   D2    south strip of rows for    sign-off at 833 ps,    +3.0    0      +0.5    0         0      102,930
         the south pins and the     PASS but levels and
         pclk root                  record (work build);
                                    943 ps killed
                                    (memory)
   F8    flat timing of D2 at both  pass, clock check      +13.5   0      +6.1    \-        \-     \-
         grades                     pass
   D3    one buffer a strip on the  flat, FAIL (fabric     +19.0   0      -1.3    \-        \-     \-
         far scan chains            hold -1.3 ps), not
                                    kept
   D4    ECO margins of 12 ps       flat, pass, not kept   +11.4   0      +7.5    \-        \-     \-
         setup and 5 ps hold on D2  (fabric setup +11.4
                                    ps)
   R17   make signoff --record,     all six                +3.0    0      +0.5    0         0      \-
         clean clone of 8abec2e     configurations PASS,
         (the released top's 943    every check passes
         ps run again alone after
         the kernel stopped it for
         memory)
   Q4    make proof, clean clone    47 tasks as expected,  \-      \-     \-      \-        \-     \-
         of ea3a7e0                 8 min 36 s
   R18   make signoff --release,    all six PASS, record   +3.0    0      +0.5    0         0      \-
         clean clone of ea3a7e0,    matching; checks and
         tops two at a time; make   hand-off pass; 136
         handoff from another       and 12 min
   T25   tile sign-off at both      FAIL (design: 8        \-      \-     \-      \-        \-     \-
         grades on the work build,  parameter overrides;
         top passing TREES          gate simulation,
                                    mutants, power do not
                                    build)
   C6    SRAM clock check on the    build FAIL (8          \-      \-     \-      \-        \-     \-
         tile netlist, before and   errors), then pass
         after GBDT_TILE_CELL
   C7    12-tree testbench on the   pass; fault copy       \-      \-     \-      \-        \-     \-
         RTL and on the top         fails (96 read-back,
         without TREES at the       160 score errors,
         tiles                      36.95 cycles)
   F9    tile port budgets in       FAIL, 37 of 280        +13.5   0      +6.1    \-        \-     \-
         every placement of both    entries over, listed
         tops, both grades and
         modes
   Q5    make proof, clean clone    47 tasks as expected,  \-      \-     \-      \-        \-     \-
         of 556478a                 10 min
   R19   make signoff --release,    tile and derivative    +3.0    0      +0.5    0         0      \-
         clean clone of 556478a,    PASS; released top's
         tops two at a time; make   two runs stopped on a
         handoff from another       tool error (Text file
                                    busy), again PASS;
                                    port budgets FAIL as
                                    listed; 202 and 14
                                    min
   T26   tile synthesis at 16       netlists equal,        \-      \-     \-      \-        \-     \-
         trees, gate groups         SHA-256 d89a2287
         rounded up, and of
         release 2.3
   C8    tree count testbench at    pass; fault runs fail  \-      \-     \-      \-        \-     \-
         12 to 15 trees and its     (no result at 13 to
         four fault runs, work      15)
         build
   C9    tree count testbench at    FAIL at each count, 4  \-      \-     \-      \-        \-     \-
         13 to 15 trees on release  documents taken, no
         2.3's walk lane and cache  result
   C10   C8 and the monitored runs  pass, 5 min            \-      \-     \-      \-        \-     \-
         with their faults, clean
         clone of 546d190
   Q6    make proof, clean clone    all as expected, 10    \-      \-     \-      \-        \-     \-
         of 546d190                 min
   R20   make signoff --release,    all six PASS; port     +3.0    0      +0.5    0         0      \-
         clean clone of 4b959bf;    budgets FAIL as
         CI and make handoff from   listed; 218, 23 and
         clones of 546d190          18 min
   ====  =========================  =====================  ======  =====  ======  ========  =====  ==========

The top's area includes its eight tiles. The testbench runs under the
sign-off command are listed below, with the simulation time of all its
runs together.

.. table::

   ====  ==========================================  ==========  ========  ==================
   Run   Change                                      Runs pass   Time (s)  Cycles a document
   ====  ==========================================  ==========  ========  ==================
   B1    first run of the bench on the RTL           4 of 8      179       36.99
   B2    six clock gates, ready from the port,       8 of 8      29        36.99
         bench samples APB reset outputs a pclk
         edge later
   B3    stream source drives a quarter period       8 of 8      26        36.99
         after the edge; mutants 24 of 30 caught
   B4    APB address sweep, probe documents;         8 of 8      24        36.99
         mutants 25 of 30 caught
   B5    hot-tier byte lane phases in the framing    8 of 8      28        36.99
         run; mutants 26 of 30 caught
   B6    B5 bench measured again, three runs         8 of 8      21.2,     36.99
                                                                 22.0,
                                                                 31.3
   B6    model writes back to back on a 1.5 ns       8 of 8      17.9,     36.99
         pclk, no load at 10 ns, release and moved               19.7,
         tree checks; mutants 28 of 30 caught                    18.2
   B7    grouped model in the back pressure and      8 of 8      20.5,     36.99
         reset runs, quick pclk between reset                    19.5
         steps, ``REVISION`` checks; 513.6 us
   B8    ``STATUS.empty`` and ``REVISION`` 1.1.1     8 of 8      21.7,     36.99
         checks, held results, the sweep of the                  16.2
         cycle after a transfer; 520.9 us
   B9    clock gate models of ``macros/`` in the     8 of 8      24.5,     36.99
         bench instead of the Liberty latch, tile                23.9,
         only, ``-j 4``                                          21.3
   B10   ``queues`` run, nine runs, three passes     9 of 9      24.0,     36.99
         on a machine loaded by other runs                       26.3,
                                                                 25.4
   B11   B10's bench alone on an idle machine,       9 of 9      20.8,     36.99
         tile and top                                            25.0
   B12   2.0 RTL, bench locked; mutants 29 of 30     9 of 9      \-        36.99
         and 19 of 20 at the top, 26 of 30 and 20
         of 20 in the tile
   ====  ==========================================  ==========  ========  ==================

Hold is not repaired before the clock tree, so the negative hold figures of
T3 and S1 are expected at this stage. From T4 on the tile's figures are the
sign-off command's, with extracted parasitics, and its area is the cell area
without the macros. From S5 on the top's area is its own cell area without
the tiles. I2's slack is the router's own figure after extraction.

2 Records
=========

The runs that decided something have a record of their own.

.. table::

   =======  =========================================================
   Run      Record
   =======  =========================================================
   T1       ``t1_first_synthesis.rst``: cell count and ``TREES``
   T2       ``t2_clock_gates.rst``: gate count, bench speed, cells
   T3       ``t3_tile_size.rst``: tile outline from the cell area
   T4-T8    ``t4_tile_signoff.rst``: routed tile under sign-off
   S1       ``s1_spine.rst``: spine height from global route overflow
   S3, S4   ``s3_top_signoff.rst``: routed top under sign-off
   I1-S5    ``s5_top_signoff.rst``: bump-fed grid, top signed off
   F1, F2   ``f1_flat_timing.rst``: flat timing, tile port budget revision
   C1       ``c1_project_checks.rst``: own checks and their failing cases
   R1, R2   ``r1_clean_signoff.rst``: make signoff from a clean clone
   E1-E3    ``e1_eco_stage.rst``: the routed ECO stage at both levels
   S6-F3    ``s6_scan_enable.rst``: ``scan_en`` timed in shift
   H1, H2   ``h1_handoff.rst``: delivered constraints and the scorer's views
   R3       ``r3_release.rst``: release 1.0 from a clean clone
   H3       ``h3_abstract_pins.rst``: supply pins clear of obstructions
   SP1-S8   ``t10_base_layers.rst``: spare cells, decap and ``REVISION``
   B7       ``b7_bench_time.rst``: shorter bench runs, every check kept
   R4       ``r4_release.rst``: release 1.1 from a clean clone
   B1       ``b1_first_bench.rst``: first bench run and its faults
   B3-B5    ``b3_mutants.rst``: mutant runs and their survivors
   B6       ``b6_survivors.rst``: survivors answered, bench time
   M1-M6    ``m1_metal_fix.rst``: the fix in metal of release 1.2
   R5       ``r5_release.rst``: release 1.2 from a clean clone
   P1-T17   ``p1_sram_gating.rst``: SRAM clock gating and power
   R6, R8   ``r8_release.rst``: release 1.3 from clean clones
   T19-R9   ``r9_release.rst``: tile clock offset, release 1.3 run
   R10      ``r9_release.rst``: release 1.3 under the release bars
   B9       ``b9_bench_time.rst``: clock gate model for the bench
   T20-R12  ``r11_release.rst``: logic power recovery, release 1.4
   B10-R14  ``b10_verification.rst``: bench and proofs, release 1.5
   F4-R16   ``f4_speed_grade.rst``: the 1200 MHz grade, release 2.0
   D1-R18   ``d1_tall_derivative.rst``: the tall derivative, release 2.1
   T25-R19  ``t25_tree_count.rst``: tree count and port budgets, 2.2
   T26-R20  ``t26_tree_groups.rst``: gate groups at 13 to 15 trees, 2.4
   =======  =========================================================

3 Stopping a run
================

A run that must be stopped is stopped by the process ids of its own jobs
alone, never by a process name, because runs of other clones may share the
machine and run the same programs. Release 1.0 was made after one process of
a proof run had been stopped by name. That process may have belonged to a
trial sign-off in another clone, which was discarded, and run R3 started
afresh afterwards.
