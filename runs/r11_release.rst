.. ==========================================================================
.. r11_release.rst  Logic power recovery and release 1.4
.. ==========================================================================

==========================================================
Runs T20 to R12: logic power recovery, release 1.4
==========================================================

1 Power by group in release 1.3
===============================

Release 1.3 missed its power targets by 0.35 mW a tile and 1.8 mW at the
top (run R9). The SRAMs take 35.66 mW of the tile's 40.35, so the cut has
to come from the 4.69 mW of logic and clock tree. The tables below group
the cells of ``power/instances.tsv`` of the tile and of the top by
function (``scripts/power_groups.py``). They were made from the
development build's sign-off of the same layouts (runs T19 and S15), whose
figures equal R9's (40.347 mW and 331.8 mW), since R9's own folder was not
kept.

A register, clock gate, clock buffer or spare takes its group from its
name. Other logic takes the group to which most of the power of its fanout
belongs, so a cone of logic counts with the registers that it feeds, and
logic into an SRAM's or a tile's pins counts apart. *Clocked* is the share
of cycles in which a group's flops see a clock edge, and *Changes* the
share in which a flop's output changes, both averaged over the group's
flops over the sustained stream window. For logic and clock buffers,
*Changes* is the output toggles a cycle, so a free-running clock buffer
reads 200%.

The tile's 4.68 mW by group:

.. table::

   ===============================  ==========  =======  =====  ===========  ===========
   Group                            Power (uW)  Cells    Flops  Clocked (%)  Changes (%)
   ===============================  ==========  =======  =====  ===========  ===========
   Split-feature cache              1459.0      7,240    1,536  16.9         0.3
   Lane tree registers              672.0       5,007    588    50.8         3.4
   Clock tree of clk, level 4       385.8       36       0      \-           200.0
   Lane stages, other               297.8       461      134    100.0        26.9
   Clock tree behind gates          250.0       227      0      \-           19.6
   Lane stage 3 (feature select)    212.4       304      70     100.0        39.9
   Stream input                     192.8       250      72     100.0        40.5
   Lane stage 1 (node request)      177.6       851      36     100.0        31.5
   Hot tier                         144.7       7,796    1,984  4.8          0.0
   Lane stage 4 (compare)           133.0       144      60     100.0        38.4
   Lane accumulators                109.2       849      128    11.5         4.1
   SRAM inputs                      88.7        510      0      \-           10.4
   Miss queues                      86.9        862      138    30.8         1.1
   SRAM clock gates                 81.2        21       0      \-           57.7
   Clock tree of clk, level 2       79.2        15       0      \-           200.0
   Clock tree of clk, level 3       65.0        8        0      \-           200.0
   Clock tree of clk, level 1       54.4        3        0      \-           200.0
   Score output                     48.9        252      35     100.0        1.4
   Bank arbiters                    33.9        63       20     100.0        15.7
   Lane stage 2 (node read)         27.5        39       16     100.0        27.7
   Clock buffers of the SRAM gates  27.5        9        0      \-           200.0
   Register clock gates             23.7        59       0      \-           21.5
   Clock tree of clk, level 0       23.4        1        0      \-           200.0
   Load port                        5.3         1,446    173    1.7          0.0
   Output port drivers              2.3         153      0      \-           0.8
   Reset                            1.3         3        1      100.0        0.0
   Spares                           0.1         364      0      \-           0.0
   Decap, taps and fill             0.0         103,450  0      \-           \-
   Total                            4683.5      130,423  4,991
   ===============================  ==========  =======  =====  ===========  ===========

The top's own 9.04 mW by group, the tiles' eight figures aside:

.. table::

   ===========================  ==========  =======  =====  ===========  ===========
   Group                        Power (uW)  Cells    Flops  Clocked (%)  Changes (%)
   ===========================  ==========  =======  =====  ===========  ===========
   Feature stations             2021.2      1,132    497    100.0        41.0
   Clock tree of clk, level 10  1631.6      239      0      \-           200.0
   Score FIFOs                  1350.7      3,255    1,072  100.0        0.4
   Load stations                725.0       1,199    563    100.0        0.0
   Return stations              683.5       1,978    524    100.0        0.7
   Stream input                 589.5       847      270    100.0        25.0
   Drivers of tile inputs       487.3       922      0      \-           22.9
   Reduction                    417.0       1,756    278    100.0        3.6
   APB registers                226.0       1,434    280    58.3         0.0
   Clock tree of clk, level 9   225.9       16       0      \-           200.0
   Loader                       202.2       721      155    100.0        0.0
   Stream output                141.1       379      101    100.0        2.9
   Clock tree of clk, level 5   70.6        6        0      \-           200.0
   Clock tree of clk, level 8   62.7        9        0      \-           200.0
   Clock tree of clk, level 7   40.0        3        0      \-           200.0
   Clock tree of clk, level 4   34.6        2        0      \-           200.0
   Clock tree of clk, level 3   26.3        2        0      \-           200.0
   Broadcast, other             20.8        27       14     100.0        2.6
   Clock tree of clk, level 6   16.6        3        0      \-           200.0
   Clock tree of clk, level 1   16.2        1        0      \-           200.0
   Clock tree of clk, level 0   15.8        1        0      \-           200.0
   Output port drivers          9.5         118      0      \-           2.1
   Reset control                8.9         24       9      69.8         0.0
   Clock tree of clk, level 2   8.4         1        0      \-           200.0
   Clock tree of pclk, level 1  7.3         10       0      \-           18.9
   Score collection, other      2.8         6        2      100.0        2.7
   Clock tree of pclk, level 0  1.3         1        0      \-           18.9
   Spares                       0.1         336      0      \-           0.0
   Logic without load           0.0         25       0      \-           0.0
   Decap, taps and fill         0.0         509,300  0      \-           \-
   Total                        9043.0      523,753  3,765
   ===========================  ==========  =======  =====  ===========  ===========

2 Plan
======

The cuts below are read from the two tables. Each gate follows the
design's convention: an ICGx1 through ``gbdt_clock_gate``, opened by
``scan_en`` in shift, and opened by reset where its registers take a
synchronous reset.

2.1 Miss queue at its proven depth
----------------------------------

A lane's miss queue keeps 16 entries, and the occupancy proof shows that it
never holds more than two trees (design review finding V2). The queue takes
a ``DEPTH`` parameter, which the walk lane sets to 2, and its count becomes
two bits wide. The proof then shows on the new RTL that no push ever finds
the queue full (the count before a cycle's pushes and pop, plus the pushes,
less the pop, never exceeds 2), and a second task at depth 1 is expected to
fail, which shows that occupancy 2 is reached. The queue's own assertion
on overflow is bounded by ``DEPTH``. The table gives the queues 87 uW and
862 cells. About 578 cells a tile are expected to go.

2.2 Split-feature cache fill
----------------------------

The cache is the largest group, 1.46 mW. Its 1,536 flops are clocked in
16.9% of cycles and change in 0.3%, yet the 64-bit beat register
(``port_data``) reaches the 48 byte selects of the fill through buffer
trees that draw 759 uW, since the beat toggles about 40% of its bits each
cycle while each select uses one beat in 32. Two changes follow.

- Operand isolation. Each byte of the beat goes to the byte selects through
  an AND with a byte-used bit, which is set when some node takes that byte
  of the current beat (its ``fill_enable`` and a decode of its feature's
  byte number). With 48 features over 256 bytes, a byte is used in about
  one beat in five, so the trees and selects should toggle about 60% less.
  The store's write data keeps the whole beat.
- Finer gates. Each lane and slot has one gate today, open whenever any of
  the 48 nodes fills. One gate a tree (three nodes, 24 flops), 64 in all,
  opens only in the beat of one of its three features, about 2% of cycles
  instead of 16.9%. The flops draw about 330 uW, nearly all of it clock.

2.3 Lane tree registers
-----------------------

``pending`` (32 flops a lane), ``tree_slot`` (16) and ``document_present``
(2) are clocked every cycle and change in 1.3% of cycles. They take one
gate a lane, open with reset, a document written to the lane, a released
slot, or a tree resolved. Pipeline stages are not gated, since their
valid bits are high in 87% of cycles on the stream.

2.4 Top registers that idle on the stream
-----------------------------------------

As in run S10, gates go on the score FIFO entries (one a FIFO, opened by a
push), the return stations' score and read data registers (opened by a
valid bit, and the read data also in the cycle after, since the column
outputs are ORed and a station must return to zero), and the load stations
at the root, spine and columns (opened by a load valid bit of the stations
that they feed). Together these draw 2.76 mW, changing in under 1% of
cycles.

In S10 the fabric inputs then fell to -3.1 ps of setup at SS
(``s_axis_tlast`` to ``u_stream_input.count_q[3]``), because the top's
tree grew by about 55 ps. Port budgets count from the mean clock arrival
of the registers, so a tree that balances its gated branches later moves
the budgets' reference later than the stream input's registers. The fix is
sought in the tree first: the registers behind the new gates are balanced
so that the mean arrival stays near release 1.3's, or the stream input's
registers are clocked no earlier than the mean. The port budgets and the
uncertainty are not changed. The record gives the path and the tree's
insertion before and after.

2.5 Expected figures
--------------------

The cuts above add up to about 0.9 mW a tile (0.55 in the fill's buffers
and selects, 0.25 in the cache's clock, 0.1 in the lane registers, 0.06 in
the queues, less the new gates) and 2.6 mW at the top, which would bring
the tile to about 39.4 mW and the top to about 322 mW. If a target is
still missed, the second attempt is read from the first one's table.

The plan was read by a reviewer who had no part in it before the RTL
changed. Its nine findings, their fixes and the runs that cover them are
rows K1 to K9 of *Rotala-GBDT scorer: design review record*. Four changed
the work: the proofs did not elaborate since release 1.3 (K1), occupancy 2
had never been shown (K2), the cache gates went to one for each four trees
instead of each tree (K8), and each load station's gate takes the valid at
its own input (K5).

3 Attempt 1: runs T20, S16 and S17
==================================

Run T20 is the tile with all the tile's cuts of section 2, laid out anew and
signed off. S16 is the top with its gates on T20's views, and S17 the same
top after the fabric input fix of section 5. The tile met its target in
this first attempt, and so did the top.

.. table::

   ==================================  ==============  ==============
   Figure                              Release 1.3     Release 1.4
   ==================================  ==============  ==============
   Tile power, stream (mW)             40.35 (R9)      39.48 (T20)
   Tile logic and tree (mW)            4.68            3.84
   Top power, stream (mW)              331.8 (R9)      321.0 (S16)
   Top own logic (mW)                  9.04            5.13
   Tile energy a document (nJ)         1.407           1.377
   Top energy a document (nJ)          11.57           11.20
   Tile cells, synthesis               21,785          21,538
   Tile cells, placed                  26,973          25,779
   Top cells, synthesis                9,598           9,785
   Top cells, placed                   14,453          14,573
   Miss queue cells, both lanes        862             95
   Miss queue flops, both lanes        138             20
   Register clock gates, tile          23              37
   Clock gates, top                    0               24
   ==================================  ==============  ==============

The tile's groups before and after, in uW, with the share of cycles in
which their flops are clocked:

.. table::

   ===============================  ===========  ===========  ============
   Group                            1.3 (R9)     1.4 (T20)    Clocked (%)
   ===============================  ===========  ===========  ============
   Split-feature cache              1459.0       755.7        16.9 to 6.4
   Lane tree registers              672.0        560.9        50.8 to 36.4
   Clock tree behind gates          250.0        155.5        \-
   SRAM inputs                      88.7         232.1        \-
   Miss queues                      86.9         17.9         30.8 to 40.3
   Register clock gates             23.7         38.6         \-
   Clock tree, ungated levels       607.8        576.0        \-
   Other groups                     1495.4       1504.5       \-
   Total                            4683.5       3841.2       \-
   ===============================  ===========  ===========  ============

The byte isolation took 703 uW out of the cache's select and buffer trees,
and 143 uW of the beat's buffering now counts with the feature stores'
write data, which takes the whole beat in every cycle. The finer cache
gates clock its flops in 6.4% of cycles. The lane registers' gates took
111 uW, and the queues of two entries 69 uW and 767 cells.

The top's own groups, in uW:

.. table::

   ===============================  ===========  ===========
   Group                            1.3 (R9)     1.4 (S16)
   ===============================  ===========  ===========
   Score FIFOs                      1350.7       183.8
   Return stations                  683.5        58.8
   Load stations                    725.0        42.4
   Clock tree, level 10             1631.6       714.4
   Feature stations                 2021.2       1832.8
   Other groups                     2631.0       2299.2
   Total                            9043.0       5131.4
   ===============================  ===========  ===========

The gated registers now clock in 4 to 7% of cycles, and the last level of
the free tree, which drove them, lost 917 uW. The top gained 187 cells at
synthesis, the 24 gates and their enables.

The worst paths that moved are listed below, from the sign-off command at
SS for setup and FF for hold, in ps (R9 against R11, whose figures equal
T20's and S17's).

.. table::

   ======  ============  ===========================================  ========  ========
   Level   Check         Worst path in release 1.4                    1.3       1.4
   ======  ============  ===========================================  ========  ========
   Tile    setup, func   ``u_feature_input.port_beat[4]`` to a cache  +51.5     +45.7
                         byte (the byte-used bit and the select)
   Tile    hold, func    ``load_wdata[41]`` to the load port          +13.3     +10.7
   Tile    hold, shift   ``scan_en`` to ``u_store_a``'s macro         +13.3     +8.0
   Top     setup, func   ``s_axis_tvalid`` to                         +17.9     +4.4
                         ``u_stream_input.in_doc_q``
   Top     hold, func    ``m_axis_tready`` to                         +7.4      +4.1
                         ``u_stream_output.out_data[32]``
   Top     minimum       at the tiles' clock pins                     +29.0     +31.6
           period
   Flat    setup, func   fabric inputs                                +16.4     +0.9
   Flat    hold, func    fabric inputs                                +7.3      +4.4
   ======  ============  ===========================================  ========  ========

The tile's new worst setup path is the byte isolation of the cache fill, as
design review finding K3 expected, with 45.7 ps to spare.

4 Miss queue proofs
===================

``make proof`` had not elaborated since release 1.3, which put clock gates
in the walk lane and the miss queue without adding them to the proofs' file
lists (design review finding K1). The proofs now read the gate wrapper and
the ICG cell's latch model, with ``multiclock on``, so each gated register
sees only the edges that its gate passes. The bounded proof of the occupancy
bound thereby checks the gates' enables too.

.. table::

   ============================  ======================================  ==================
   Task                          Checks                                  Result
   ============================  ======================================  ==================
   ``miss_queue_depth-bound``    no push finds a two-entry queue full    proved (PDR)
   ``miss_queue_depth-tight``    the same with a bound of zero           fails, as it must
   ``miss_queue_reach-2``        random legal traffic reaches two trees  reached at cycle 73
   ``miss_queue_reach-1``        the same with a one-entry queue         bound fails at
                                                                         cycle 72, as it must
   ``store_read-prove``          store read mask survivor changes no     proved (PDR)
                                 output
   ``store_read-any_data``       the same without the read data rule     fails, as it must
   ``lost_flag-prove``           lost flag survivor changes no output    undecided
   ``lost_flag-stuck``           lost flag held high                     fails, as it must
   ============================  ======================================  ==================

A bounded check from reset did not reach occupancy 2 in 34 cycles (the
reviewer's run) nor in 30 cycles here, since the first double loss needs a
tree at level 5, so the witness is a simulation of the proof's own harness
(``formal/miss_queue_reach.sv``) with documents only into free slots and
releases only of finished scores. With a queue of one entry the harness's
bound fails one cycle before the two-entry queue holds two trees, which
shows depth 1 too small.

The lost-flag proof is undecided. With the gates' latches as state it ran
out of its 30 minutes on PDR, and k-induction over 8 and 24 steps failed,
since the two copies' gated clocks can differ in the states that induction
starts from, even with their latches and gated clocks asserted equal. So
``make proof`` fails on that task, and design review finding V1 (top
survivor 0) rests on the bench and on release 1.2's proof, made before the
gates. It is listed as open.

5 Fabric inputs
===============

Run S10 of release 1.3 lost the fabric inputs' setup when it gated the same
registers. The gates went back in here, on release 1.3's tile views first
(run G1, a trial) and then on T20's (S16). The tree did not grow in either.
Each gate sits at level 9 of the top's tree with its own buffers behind
it, and the free branches gained a level, so the mean arrival of the top's
``clk`` registers, from which the port budgets count, moved by about 1 ps.
S10 had been laid out on tile views whose insertion was 57 ps longer,
before commit 68ce1ed.

The setup went instead to hold repair. In S16 ``m_axis_tready`` reaches
``u_stream_output.result_taken`` through its port buffer, three delay cells
of 134 ps at SS and an AND gate, and kept +1.1 ps of setup against +28.6 ps
of hold at FF. The route stage steps such delay cells down, but it walked
back from the flop only through delay cells and stopped at the AND gate.
The step-down now takes the largest delay cell anywhere on the path that
drives that path alone, in the route stage and again in the ECO stage on
the routed wires (``flow/gbdt_scorer/fabric.tcl``). Port budgets,
uncertainty and derates are unchanged. Run S17 is S16 with that change
from the route stage on.

The figures are below, in ps. Setup and hold are the sign-off command's;
the mean arrival and the ``s_axis_tlast`` path come from the flow's own
timing of the same extracted wires.

.. table::

   ================================  ===================  ===================  ===================  ===================
   Figure                            R9 (1.3)             G1 (trial)           S16                  S17
   ================================  ===================  ===================  ===================  ===================
   Worst fabric input setup, SS      +17.9                +9.5                 +1.1                 +4.4
   Its endpoint                      ``port_tag[14]``     ``port_data[27]``    ``result_taken``     ``in_doc_q``
   Worst fabric input hold, FF       +10.1                \-                   +4.1                 +4.1
   ``s_axis_tlast`` to               +19.7                +26.4                +15.1                +15.1
   ``count_q[3]``, SS (flow)
   Mean ``clk`` register arrival,    512.1                511.4                510.9                510.9
   SS (flow)
   The same, FF (flow)               285.1                283.3                285.6                285.6
   Latest ``clk`` register, flat SS  577.0                566.6                590.2                590.2
   Flat setup and hold, func         +16.4, +7.3          +14.0, +11.1         -1.5, +4.4           +0.9, +4.4
   ================================  ===================  ===================  ===================  ===================

The tree's insertion, the latest ``clk`` register in flat timing, grew by
13 ps with T20's views, whose own insertion rose with the cache's gated
branches (skew in a tile 47.5 ps, against 37.4), while the top's mean did
not move. The fabric inputs keep less margin than in release 1.3, +4.4 ps of setup
and +4.1 ps of hold at the top and +0.9 ps of setup in flat timing. They
are listed as a weakness.

6 Mutants
=========

The draws keep their settings. They follow the RTL's mutation sites, so
release 1.4 draws anew (runs T20 and S16, the same in R11).

.. table::

   =============  ===============  ===============
   Draw           Release 1.3      Release 1.4
   =============  ===============  ===============
   Tile, all      28 of 30         26 of 30
   Tile, control  20 of 20         20 of 20
   Top, all       27 of 30         29 of 30
   Top, control   18 of 20         18 of 20
   =============  ===============  ===============

The tile's survivors are listed below.

- 13, the feature store's read enable with ``scan_en`` stuck at 1, carried
  from release 1.3: it differs only in scan shift (store-read proof).
- 25, one node's fill enable stuck at 1 in the byte-used bit: the byte then
  passes in every beat, so the mutant changes toggles and no value.
- 27, a cache gate's lane compare stuck at 1: lane 1's slot-1 bytes of one
  group also take lane 0's fill. Lane 1 fills them again from its own
  document before its trees read them, in every bench run, so the bench
  cannot see it. The bench would need a case in which lane 0 fills slot 1
  while lane 1 still walks its own slot-1 document.
- 31, the value that a slot's presence takes with a written document stuck
  at 1: behind the slot's gate, the register sees no edge between a release
  and the next document, so the mutant changes no value. No proof was made.

Release 1.3's tile survivor 3 (bit 6 of the byte select's shift) is not in
the new draw, since the select now reads the isolated beat. The top's
survivors are 0, tree 11's lost flag (design review finding V1, carried),
and 93 and 99, the second push of a cycle into a queue's second entry,
which no bench run makes. Release 1.3's top survivors 94 and 99 were the
same two mutants. Its survivor 5, a data bit of a queue entry's first push,
and 15, a gate's clock inverted, are not in the new draw. Its record does
not say which entry survivor 5 changed, so whether it fell in the removed
entries is not known.

7 Release runs
==============

Run R11 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff`` in a clean clone of b0edea4, on 15 cores. The tile and the top
gave SIGNOFF PASS (28 and 29 checks, the record written), with the figures
of T20 and S17, and the hand-off passed. ``make signoff`` itself failed in
47.9 minutes on one project check. The SRAM clock check builds the scorer's
RTL around the tile's routed netlist and drops the tile's files from the
list, and the top now instantiates the clock gate wrapper, a tile file, so
its build stopped on six missing modules::

  sram clocks FAIL: build exit 1, 6 errors, modules declared twice: none

Commit 7d30a92 keeps a tile file where the top's own files instantiate one
of its modules. The check then passed on R11's build, every pin's edges
equal to its accesses over the whole run (3,066 to 6,144 each), and its two
copies with the leaf bank gate's enable tied open and shut failed it. Every
other project check passed: the broadcast latency (5 edges), the top's
outline, the SLVT share, the reset and scan simulations, the spare groups
and revision ties, the IR sum (1.35%), decap, the floorplan, flat timing
and the clock check.

Run R12 is ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` in a clean clone of 661903b, which adds the clock gate models of
run B9, the check's fix, the record of R11 and the pictures.
``make signoff`` ended with exit 0 in 47.3 minutes, and ``make handoff``
in 1 minute. Both levels gave SIGNOFF PASS under the release bars with the
record matching, and every project check passed, the SRAM clock check
included. The tile's bench took 16.7 s and the top's 20.9 s, with a CI run
beside them for the first 15 minutes. The figures equal R11's.

.. code-block:: text

   figures: ... synth_cells=21538 die_area_um2=12535 core_area_um2=12031 cell_area_um2=3920.4
     power_mw=39.484 period_ns=0.943 setup_slack_ns=0.045725 hold_slack_ns=0.008049
   SIGNOFF PASS gbdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=9785 die_area_um2=1.3741e+05 cell_area_um2=2494.9
     power_mw=321 period_ns=0.943 setup_slack_ns=0.004393 hold_slack_ns=0.004134
   SIGNOFF PASS gbdt_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sram clocks pass
   flat timing PASS
   flat clock PASS

In R11 the same lines read ``28 passed`` and ``29 passed``, with the record
written rather than compared.

8 Left open
===========

- The lost-flag proof is undecided (section 4), so ``make proof`` fails on
  that task.
- The fabric inputs keep +4.4 ps of setup and +4.1 ps of hold at the top
  and +0.9 ps of setup in flat timing (section 5).
- Skew in a tile is 47.5 ps against 50, from the cache's gated branches.
- Tile mutant survivor 27 is a gap of the locked bench, and survivors 25
  and 31 change no value without a proof (section 6). Top survivors 93 and
  99 need a second push in one cycle, which no bench run makes.
- A read lost by a gate is still missed by the bench when two steps read
  one store word, and the fix-in-metal stages are still out of the tree and
  untried on a fix that needs a spare flop.
- The clock gate models of run B9 are checked against the Liberty latch by
  simulation and the project's checks, not by a proof.
