.. ==========================================================================
.. p1_sram_gating.rst  SRAM clock gating and the power of release 1.3
.. ==========================================================================

=====================================================
Runs P1 to T17: SRAM clock gating in the tile
=====================================================

1 Where the power went
======================

Run P1 is the power check of the sign-off command alone on release 1.2's
tile (the layout of release 1.1), with the power window of the sustained
stream that both levels now take (*Rotala-GBDT scorer: specification*,
section 7.1). Until release 1.2 the tile's configuration gave no window,
so its figure was averaged over the whole workload run, whose first 70 us
load the model with no document in flight.

.. table::

   =========================  ================  ===================
   Figure (mW, TT)            Whole run (R5)    Stream window (P1)
   =========================  ================  ===================
   Tile                       50.92             53.51
   SRAMs                      47.59             47.76
   Clock network              1.07              1.22
   Flops                      2.06              2.64
   Other cells                0.20              1.89
   =========================  ================  ===================

Each SRAM clock pin's Liberty energy is 1.345 pJ on each transition, with
no condition, so a pin that toggles every cycle draws 2.853 mW; each macro
adds 0.129 mW of leakage, and the configuration adds a fixed 3 mW to each.
The nine pins drew 25.67 mW of the SRAMs' 47.76.

Run C2 is the project's SRAM clock check (``tools/sram_clocks.py``) on
release 1.2's routed tile netlist: the sustained workload run of the locked
bench at gate level, counting in each ``clk`` cycle each pin's rising
edges and whether its macro samples an access. It failed on every pin,
each rising in all 5,881 cycles of the window, and gave the duties below.
The same check on release 1.2's RTL gave the same counts in the window.

.. table::

   ================================  ========  ==========  ========  ===========
   Pin                               Access    Window      Duty      Whole run
                                     cycles    edges                 duty
   ================================  ========  ==========  ========  ===========
   ``g_bank[0].u_node_ram`` ``clk``  2,503     5,881       42.56%    3.81%
   ``g_bank[1].u_node_ram`` ``clk``  2,552     5,881       43.39%    3.93%
   ``g_bank[2].u_node_ram`` ``clk``  2,526     5,881       42.95%    3.84%
   ``g_bank[3].u_node_ram`` ``clk``  2,624     5,881       44.62%    4.01%
   ``u_leaf_ram`` ``clk``            2,551     5,881       43.38%    3.89%
   ``u_store_a`` ``rclk``            5,102     5,881       86.75%    7.63%
   ``u_store_a`` ``wclk``            2,560     5,881       43.53%    3.81%
   ``u_store_b`` ``rclk``            5,102     5,881       86.75%    7.63%
   ``u_store_b`` ``wclk``            2,531     5,881       43.04%    3.82%
   ================================  ========  ==========  ========  ===========

The nine duties add up to 4.77, so gates on the pins were expected to cut
the clock-pin energy from 25.7 to 13.6 mW and the tile to about 41.4 mW,
1.4 mW over the target (design review finding G2).

2 Attempts
==========

Each attempt was read from the power report of the one before. Slack is the
sign-off command's at SS (setup) and FF (hold, either mode), in ps.

.. table::

   ====  ======================================  =========  =============  =====  =====
   Run   Change                                  Tile (mW)  Top (mW)       Setup  Hold
   ====  ======================================  =========  =============  =====  =====
   P1    release 1.2, stream window              53.51      \-             +33.7  +3.4
   T12   1: an ICGx4 on each SRAM clock pin,     41.47      340.5 (S9)     +43.9  +8.8
         beside the pin, on the branch where
         the SRAM buffer hung
   T13   2: gates on the load port's transfer,   40.94      \-             \-     \-
         read-back and read data registers and
         on the lanes' accumulators
   T14   3: gates on the miss queue entries and  40.37      \-             +31.0  +0.1
         on the level and address registers of
         each four trees
   S10   trial: gates on the top's score FIFOs   \-         own 6.07       -3.1   \-
         and load stations (power on T14, slack
         on T15)
   T15   leaf clusters of 24 within 40 um        40.36      331.7 (S11)    +58.8  +12.1
   T16   a BUFx4 ahead of each SRAM gate         40.41      332.2 (S12)    +51.8  +12.0
   T17   pins of both levels placed as release   40.42      332.6 (R8)     +12.2  +7.4
         1.2's (run R8)
   ====  ======================================  =========  =============  =====  =====

- T12: the SRAM gates alone, as the plan gave them, with the ICGx4 that
  design review finding G1 asked for. The tile met the plan's estimate.
- T13, T14: the report of T12 showed about 0.6 mW in flops whose outputs
  never changed in the window (the load port's, the miss queue entries
  that never fill, part of the tree registers), and more in flops that
  load seldom. Gates went on the groups with a clear enable. Only T13's
  power was measured, by the power check alone.
- S10: the top's own logic drew 8.9 mW, 2.0 of it in the score FIFOs' flops
  and about 0.9 in the load stations, both idle on the stream. With gates
  on them it drew 6.07 mW, which would have brought the top under 330 mW,
  but its clock tree grew by about 55 ps, and with the 5% derate on it the
  fabric inputs fell to -3.1 ps of setup at SS
  (``s_axis_tlast`` to ``u_stream_input.count_q[3]``), against +3.2 ps of
  hold. It was not kept.
- T15: T14 left 0.1 ps of shift hold at FF (``scan_en`` into
  ``g_bank[2]``'s write enable); leaf clusters of up to 24 sinks within
  40 um gave +58.8 and +12.1 ps. Flat, though, its registers spread over
  53.2 ps in a tile, against 50 (``check-clock``), and clusters of 16
  gave 52.8 ps too.
- T16: the latest registers of T15 were the arbiters and stage registers on
  the branches that feed the SRAM gates. An ICG's clock pin takes 2.06 fF,
  four times a BUFx4's input, and up to three hang on one branch. A BUFx4
  beside each gate, as before release 1.3, restores the branch load: 45.0
  ps of skew in a tile, 58.2 ps of offset (limit 60) and 549 ps of
  insertion, and 0.05 mW more than T15.
- T17: the new layouts had also placed their pins anew, which moved the
  tile's ``clk`` and ``rst_n`` and 109 of the top's pins from release
  1.2's places (run R6's hand-off). Both floorplans now place every signal
  pin from release 1.2's pin tables. The tile's setup fell to +12.2 ps (the
  enable of a split-feature cache gate) and its shift hold to +7.4 ps, and
  the top's own logic rose to 9.2 mW; the figures of the release are those
  of this layout (run R8).

3 Release 1.3 against release 1.2
=================================

SRAM power per instance, from ``power/instances.tsv`` of runs P1 and T16,
without the fixed 3 mW. A feature store's two pins share one instance; the
split by pin is the Liberty energy at each pin's measured edges.

.. table::

   ==================  ========  ========  =========================
   Instance            P1 (mW)   T16 (mW)  Pins at T16 (mW)
   ==================  ========  ========  =========================
   ``g_bank[0]``       3.014     1.362     ``clk`` 1.22
   ``g_bank[1]``       3.011     1.385     ``clk`` 1.24
   ``g_bank[2]``       3.002     1.371     ``clk`` 1.23
   ``g_bank[3]``       3.008     1.423     ``clk`` 1.28
   ``u_leaf_ram``      3.031     1.426     ``clk`` 1.24
   ``u_store_a``       5.846     3.856     ``rclk`` 2.47, ``wclk`` 1.24
   ``u_store_b``       5.846     3.842     ``rclk`` 2.47, ``wclk`` 1.23
   ==================  ========  ========  =========================

The nine gates draw 0.076 mW and their nine buffers 0.027 mW. Power at both
levels, with each tile's own run counted at the top:

.. table::

   ===========================  ===========  ===========  ===========  ===========
   Figure (mW, TT, stream)      Tile 1.2     Tile 1.3     Top 1.2      Top 1.3
   ===========================  ===========  ===========  ===========  ===========
   Total                        53.51 (P1)   40.41 (T16)  416.32 (R5)  332.2 (S12)
   Macros                       47.76        35.67        407.34       323.29
   Clock network                1.22         0.97         \-           2.19
   Energy a document (nJ)       1.866        1.410        \-           11.59
   ===========================  ===========  ===========  ===========  ===========

Energy a document is the window's ``workload_energy_nj`` (296.7 and 224.1
nJ in the tile, 1,842.3 nJ at the top) over its 159 document intervals. The
top's clock network of release 1.2 was not kept from run R5. The top of release 1.2 was
signed off with the tile's whole-run figure (50.92 mW) in each of its eight
places, so its 416.32 mW is not a stream figure; with the tile's stream
figure of P1 it would be about 437 mW.

Over the model load of the workload run (1,000 to 69,000 ns, clock running,
no document in flight), the power check of the tile alone, configured by
``signoff/gbdt_tile.idle.toml``, gave 50.68 mW for release 1.2's tile (a run
in a build of commit 47b0a45, whose tile is release 1.2's) and 23.54 mW for
T16, of which the SRAMs take 47.58 and 21.91 mW.

4 Timing that the gates moved
=============================

``make sram-slack`` times the tile alone on its SPEF (``flow/sram_slack.tcl``);
the figures below are the worst over the four node banks, the leaf bank and
the two feature stores, in ps, for release 1.2's tile and T16.

.. table::

   ====================================  ===============  ===============
   Figure                                Release 1.2      Release 1.3
   ====================================  ===============  ===============
   SRAM clock pin arrival, SS            281 to 297       306 to 346
   Read setup from node banks, SS        336.6            201.1
   Read setup from the leaf bank, SS     457.4            339.5
   Read setup from the stores, SS        478.3            416.3
   Hold at SRAM inputs, FF, func         22.4             25.2
   Hold at SRAM inputs, FF, shift        5.6              14.0
   ====================================  ===============  ===============

The macro clock now passes a BUFx4 and an ICGx4, about 50 ps more at SS, so
the read paths lost that much and more from the new placement, with 201 ps
still to spare, and hold at the SRAM inputs gained. The worst shift hold at
FF of release 1.2, ``scan_en`` into ``u_store_a``'s ``wen_in`` (+3.4 ps at
sign-off), is now +25.2 ps at that pin by this script, and sign-off's worst
shift hold is +12.0 ps, on another path.

The tile's ports, timed alone at SS in func with their budgets
(``flow/port_slack.tcl``), moved as below, worst port of each interface, in
ps.

.. table::

   ================  ===============  ===============
   Interface         Setup 1.2 / 1.3  Hold 1.2 / 1.3
   ================  ===============  ===============
   ``feat_`` in      132.7 / 164.7    53.9 / 46.1
   ``load_`` in      153.7 / 102.4    50.4 / 34.0
   ``load_`` out     124.0 / 110.3    122.3 / 118.0
   ``rst_n``         161.5 / 202.3    96.9 / 52.0
   ``scan_`` in      119.2 / 147.8    68.0 / 43.1
   ``scan_out``      183.8 / 171.1    137.9 / 128.8
   ``score_`` out    377.6 / 413.3    132.1 / 127.4
   ================  ===============  ===============

``load_valid`` now also opens the load port's gate, whose enable pin is
timed like a register's, which took 51 ps from the load inputs' setup.

5 The SRAM clock check
======================

Run C3 is the check on T16's routed netlist (``make check-sram-clocks``):
every pin's rising edges equal its access cycles in the window (2,503,
2,552, 2,526, 2,624, 2,551, 5,102, 2,560, 5,102 and 2,531, the counts of
C2) and over the whole run, reset included, with no cycle in disagreement.
``make check-sram-clocks-faults`` ties the leaf bank gate's enable in a copy
of the netlist: tied open, the check fails on that pin alone (5,881 edges
against 2,551 accesses in the window); tied shut, the bench fails and
prints no window, and the check fails on the missing window and on that pin
over the whole run.

The picture ``doc/figures/gbdt_tile_sram_gates.png`` (``make
picture-tile-gates``, T16) shows the tile with its signal wires hidden: the
nine gates and their nets to the macros' clock pins in yellow, at the top
edge beside the five banks' pins and on the inner edges of the two stores.

6 Left open
===========

- The tile's power is 0.42 mW over its target and the top's 2.6 mW
  over its own (run R8); both are listed in ``signoff/pending``.
- The top's fabric inputs keep +3.5 ps of hold at FF (was +7.0) and +23.0
  ps of setup at SS (was +9.8).
- Mutants: the tile's draw has one new survivor, ``read_enable &
  ~scan_en`` stuck at 1 in the feature store wrapper, which differs only
  in scan shift, where no bench run goes. The top's draw caught 27 of 30
  (28 in release 1.2) and 18 of 20: the new survivors are in the miss
  queue entries and one a clock inverted into a tree record gate, which a
  simulation without delays cannot see.
- A read lost by a gate returns the last word read instead of an unknown
  one, which the bench misses when two steps read one store word (design
  review finding G5); the SRAM clock check covers it.
