.. ==========================================================================
.. r9_release.rst  Tile clock offset and release 1.3 from a clean clone
.. ==========================================================================

================================================================
Runs T19, S15, R9 and R10: tile clock offset, release 1.3 runs
================================================================

1 Tile offset
=============

Run R8 and the final layout of commit 658873b (runs T18 and S14) failed the
project's clock check on the tiles' offset from the top's registers: the
tiles' flops were clocked 63 to 77 ps before the top's on average, against
the limit of 60 ps (*Rotala-GBDT scorer: specification*, section 5.2). The
top's tree balances its flops against each tile's insertion delay as its
timing view gives it, and the view gives the tile's latest sink. Since
release 1.3 those were the SRAM clock pins. Each hung through a BUFx4 and
its ICGx4 on the branch net that feeds a leaf buffer, and buffer, gate and
macro pin take about 125 ps at SS against some 55 ps for a leaf buffer.
The SS view's insertion (``max_clock_tree_path`` at 40 ps of slew) rose
from 272.7 ps in release 1.2 to 322.2 ps.

After the tree is built, the tile's clock stage now moves each SRAM clock
buffer up the tree to the net whose arrival brings its macro pin closest
to the mean arrival of the tile's flops, measured with placement estimates
(``reports/cts_sram_clocks.rpt``). Every buffer moved from its branch net
towards the root: seven to ``clknet_1_0__f_clk``, two levels up, and the
two of ``u_store_b`` to ``clknet_leaf_0_clk``, which lies above their
branch. Run T19 is the tile and S15 the top
built on it, both through sign-off; the figures are those of run R9 below,
which gave the same.

.. table::

   ======================================  ================  ================
   Figure                                  T18, S14          T19, S15 (R9)
   ======================================  ================  ================
   Tile view insertion, SS (ps)            322.2             265.0
   Mean of the top's ``clk`` flops, SS     564.2             512.1
   Tile offset, flat, SS (ps)              77.1              21.1
   Skew in a tile, flat, SS (ps)           31.7              37.4
   Latest ``clk`` register, SS (ps)        612.1             577.0
   Tile setup / hold (ps)                  +45.6 / +7.2      +51.5 / +13.3
   Top setup / hold (ps)                   +16.3 / +3.8      +17.9 / +7.4
   Top minimum period, SS (ps)             +33.1             +29.0
   Top fabric input hold, FF (ps)          +3.8              +10.1
   Flat setup / hold, func (ps)            +9.4 / +6.5       +16.4 / +7.3
   Tile power, stream (mW)                 40.42 (R8)        40.35
   Top power, stream (mW)                  332.6 (R8)        331.8
   Top cells placed, spares aside          16,350 (R8)       14,117
   ======================================  ================  ================

The top's flops now come 52 ps earlier in flat timing, so the top needs
fewer hold buffers against the tiles. The skew in a tile rose by 5.7 ps, since the buffers
now load nets higher in the tree, and stays under its limit of 50 ps.

The SRAM timing of the tile alone (``make sram-slack``, worst over the
banks and stores, ps) moved as listed below.

.. table::

   ====================================  ===========  ============  ==========
   Figure                                Release 1.2  T16           T19
   ====================================  ===========  ============  ==========
   SRAM clock pin arrival, SS            281 to 297   306 to 346    241 to 275
   Read setup from node banks, SS        336.6        201.1         281.2
   Read setup from the leaf bank, SS     457.4        339.5         413.4
   Read setup from the stores, SS        478.3        416.3         494.3
   Hold at SRAM inputs, FF, func         22.4         25.2          22.8
   Hold at SRAM inputs, FF, shift        5.6          14.0          22.8
   ====================================  ===========  ============  ==========

2 Release run
=============

Run R9 is a fresh clone of commit c33d3f0 on 15 cores, with a CI run
of the same commit beside it for its first 17 minutes:

.. code-block:: sh

   git clone REPOSITORY clone && cd clone
   make signoff SIGNOFF_FLAGS=--record
   make handoff

``make signoff`` took 53 minutes and exited 0; ``make handoff`` took 1
minute and exited 0. The run wrote ``runs/signoff.csv``, which the next
commit takes over. The release bars were not applied to this run.

The last lines of the two sign-off reports are given below.

.. code-block:: text

   SIGNOFF OPEN gbdt_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_mw=40.347 setup_slack_ns=0.051467 hold_slack_ns=0.013328

   SIGNOFF OPEN gbdt_scorer (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   power_mw=331.82 setup_slack_ns=0.017886 hold_slack_ns=0.007399

Both levels are open on the power goals alone, and the top on the tile's
report as well, as ``signoff/pending`` lists them. Every project check
passed. Their result lines are listed below.

.. code-block:: text

   broadcast latency pass: 5 edges from the fabric input register to the feature stores, equal at all 8 tiles, limit 6
   top outline pass: aspect 2.156:1, widest channel 8.12 um, spine 24.11 um, 0 checks failed
   SLVT share pass: gbdt_tile 0.00%, gbdt_scorer 0.00%, limit 25% at each level
   reset check pass: control outputs known and idle for 600 clk and 56 pclk cycles after reset
   scan shift pass
   VDD           0.340%        1.030%    1.370%    2.5%  pass
   VSS           0.320%        0.975%    1.295%    2.5%  pass
   spares pass: gbdt_tile, 26 groups, 312 spare logic cells, 1.17% of 26609 placed cells, largest distance 22.6 um
   spares pass: gbdt_scorer, 24 groups, 288 spare logic cells, 2.04% of 14117 placed cells, largest distance 32.3 um
   decap pass: gbdt_tile, 20.300 pF against 20.300 pF, 1777.1 um2
   decap pass: gbdt_scorer, 53.100 pF against 53.100 pF, 4408.1 um2
   sram clocks pass
   all floorplan checks passed
   flat timing PASS
   limit  tile skew         50.0  worst   37.4  u_tile_1 func_ss
   limit  tile offset       60.0  worst   21.1  u_tile_0 func_ss
   limit  insertion ss     700.0  worst  577.0  func_ss, u_tile_5/u_lane_a.tree_level[4]$_DFFE_PP_/CLK
   flat clock PASS

Flat timing gave the figures below (ps).

.. table::

   ======  ======  ==========  =========
   Mode    Corner  Setup WNS   Hold WNS
   ======  ======  ==========  =========
   func    SS      +16.44      +22.85
   func    FF      +147.10     +7.34
   shift   SS      +184.30     +22.85
   shift   FF      +557.97     +7.34
   ======  ======  ==========  =========

The hand-off passed: all 12 delivered constraint sets gave the committed
sets' slacks with a gap of 0.000 ps, the scorer's views stayed within 4.1
ps of the routed netlist (scan inputs at FF, limit 9.4 ps), no supply pin
lay under an obstruction (0 of 80 shapes in the tile, 0 of 501 in the top),
and both abstracts have the pins and size of release 1.2's (255 and 258
pins).

The eight bench runs took 37.2 s at the tile and 26.8 s at the top in
simulation (the sum of the simulator's wall times), on a machine that the
CI run beside it loaded to about 24 runnable threads on 15 cores.

3 Release bars
==============

Run R10 is a fresh clone of commit b0bf999, which holds R9's record, on 15
cores with nothing else running:

.. code-block:: sh

   git clone REPOSITORY clone && cd clone
   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` took 48 minutes and exited 2; ``make handoff`` exited 0.
Under the release bars an open item fails its level, so both levels fail on
the power goals alone, and the top on the tile's report as well:

.. code-block:: text

   SIGNOFF FAIL gbdt_tile (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL gbdt_scorer (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels (17 and 18 figures equal to R9's),
and the lock was compared. Every project check passed with the figures of
R9, and so did the hand-off. The eight bench runs took 33.4 s at the tile
and 23.0 s at the top in simulation, beside the sign-off command's own
parallel jobs.

4 Power
=======

Power on the sustained stream at TT, from the sign-off reports of R9, with
each tile's own run counted at the top:

.. table::

   ===========================  ===========  ===========  ===========
   Figure (mW, TT, stream)      Tile 1.2     Tile R9      Top R9
   ===========================  ===========  ===========  ===========
   Total                        53.51 (P1)   40.35        331.82
   Macros                       47.76        35.66        322.78
   Clock network                1.22         0.98         2.16
   Energy a document (nJ)       1.866        1.407        11.57
   ===========================  ===========  ===========  ===========

Energy a document is the window's ``workload_energy_nj`` (223.8 nJ in the
tile, 1,840.2 nJ at the top) over its 159 document intervals. The SRAM
instances draw what they drew in run T16 (section 3 of the SRAM gating
record), 35.66 mW in all, so the tile's logic and tree take 4.69 mW.
