.. ==========================================================================
.. r5_release.rst  Release 1.2 from a clean clone
.. ==========================================================================

==========================================
Run R5: release 1.2 from a clean clone
==========================================

1 Run
=====

Run R5 is the release run of release 1.2. It was made in a fresh clone of
commit 9060ba4, with an empty ``build/``, on 15 cores, as follows.

.. code-block:: sh

   git clone REPOSITORY clone && cd clone
   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` rebuilt the tile from the RTL to GDS, exported release 1.1
from commit 47b0a45 into ``build/release_1.1/src`` and built both of its
levels there with its own make, checked the three final DEFs against the
committed SHA-256 sums, applied the fix in metal to release 1.1's top and
streamed its GDS. It then ran the sign-off command on each level under its
release bars, then the project's checks, flat timing, the clock check, the
start check and the cone comparison. It took 38 minutes 50 seconds and
exited 0. ``make handoff`` then wrote and checked the hand-off files in 1
minute and exited 0. The top's final DEF is byte for byte that of run M6,
and the tile's that of release 1.1.

A first clone of commit 97a9042 stopped at the top's gate simulation, since
the new synthesis that sign-off reads was no longer built on the way to the
top's layout. Commit 9060ba4 makes the top's sign-off build it.

2 Verdicts
==========

The last lines of the two sign-off reports are given below.

.. code-block:: text

   figures: bench_workload_start_ns=70183 bench_workload_end_ns=75729 bench_cycles_per_doc=36.99 synth_cells=21669 die_area_um2=12535 core_area_um2=12031 cell_area_um2=4015.4 wire_length_um=1.644e+05 power_mw=50.918 period_ns=0.943 setup_slack_ns=0.033747 hold_slack_ns=0.00343 timed_endpoints=25927 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gbdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_workload_start_ns=70183 bench_workload_end_ns=75729 bench_cycles_per_doc=36.99 synth_cells=9545 die_area_um2=1.3741e+05 core_area_um2=1.2934e+05 cell_area_um2=2483.7 wire_length_um=3.5396e+05 power_mw=416.32 period_ns=0.943 setup_slack_ns=0.00978 hold_slack_ns=0.007016 timed_endpoints=21425 exceptions=13 excepted_endpoints=648 max_delays_ns=0.943
   SIGNOFF PASS gbdt_scorer: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``frozen`` check passed all 13 items (base layers, pins, outline,
M5 to M9, V4 to V8) with ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=14``. ``equiv`` proved the patched netlist
against the synthesis of the 1.2 RTL, and ``rtl`` against the RTL. Gate
simulation ran the eight bench runs, the new ``STATUS`` checks among them,
on the patched netlist. The worst paths are listed below.

.. code-block:: text

   tile  setup/func/SS   +33.7 ps  u_lane_a.round_robin[3] to u_lane_a.s1_address[6]
   tile  hold/shift/FF    +3.4 ps  scan_en to u_store_a.u_macro/wen_in
   top   setup/func/SS    +9.8 ps  s_axis_tdata[50] to u_stream_input.port_data[50]
   top   setup/shift/SS +214.3 ps  u_apb_slave.request_addr[1] to u_apb_bridge.response_rdata[1], through spare_03_oai21
   top   hold/func/FF     +7.0 ps  u_score_collect.g_column[3].u_station.station_score_data[17]
                                   to ...station_score_data[40]/SI

3 Project checks
================

Every project check of ``make signoff`` passed. Their result lines are
listed below.

.. code-block:: text

   broadcast latency pass: 5 edges from the fabric input register to the feature stores, equal at all 8 tiles, limit 6
   top outline pass: aspect 2.156:1, widest channel 8.12 um, spine 24.11 um, 0 checks failed
   SLVT share pass: gbdt_tile 0.00%, gbdt_scorer 0.00%, limit 25% at each level
   reset check pass: control outputs known and idle for 600 clk and 56 pclk cycles after reset
   scan shift pass
   VDD           0.438%        1.299%    1.737%    2.5%  pass
   VSS           0.412%        1.230%    1.643%    2.5%  pass
   spares pass: gbdt_tile, 24 groups, 288 spare logic cells, 1.08% of 26735 placed cells, largest distance 28.3 um
     group 03: 5 spare logic cells used (inv_1, nand2_1, nand2_2, nor2_1, oai21), 7 left
   spares pass: gbdt_scorer, 24 groups, 283 spare logic cells, 1.92% of 14742 placed cells, largest distance 32.3 um
   decap pass: gbdt_tile, 20.300 pF against 20.300 pF, 1778.2 um2
   decap pass: gbdt_scorer, 53.100 pF against 53.100 pF, 4410.9 um2
   all floorplan checks passed
   flat timing PASS
   flat clock PASS
   release_start: gbdt_scorer: build/release_1.1/src/build/gbdt_scorer/final.def matches the release
   release_start: gbdt_tile: build/release_1.1/src/build/gbdt_tile/final.def matches the release
   release_start: gbdt_tile: build/gbdt_tile/final.def matches the release
   cone_diff: 3978 ends compared, 2 changed

The other 23 groups of the top and all 24 of the tile are untouched. Flat
timing gave the figures below (ps).

.. table::

   ======  ======  ==========  =========  ========================
   Mode    Corner  Setup WNS   Hold WNS   Worst group
   ======  ======  ==========  =========  ========================
   func    SS      +10.28      +24.91     top
   func    FF      +150.51     +8.95      top
   shift   SS      +197.81     +24.91     top
   shift   FF      +570.68     +8.95      top
   ======  ======  ==========  =========  ========================

Skew inside a tile was 26.4 ps, the tiles' offset from the top's registers
25.7 ps at most and the latest ``clk`` register 548.7 ps at SS, against 50,
60 and 700 ps, as in release 1.1.

4 Hand-off
==========

All 12 delivered constraint sets gave the committed sets' slacks with a gap
of 0.000 ps, all 84 port-group comparisons of the scorer's views passed with
a largest gap of 3.4 ps, both abstracts read with the kit's technology LEF
with no supply pin under an obstruction (0 of 80 shapes in the tile, 0 of
501 in the top), and the top's abstract has the 258 pins and the size of
release 1.1's abstract, which that release's own make wrote in its tree.

5 Figures
=========

The main figures of release 1.2 are listed below beside those of release
1.1 (run R4). Only the top changed.

.. table::

   ==================================  ==============  ==============  ==========================================
   Figure                              Top, 1.1        Top, 1.2        Cause of a change
   ==================================  ==============  ==============  ==========================================
   Setup, func at SS (ps)              +11.3           +9.8            reference register of the port budgets
   Hold, func at FF (ps)               +7.0            +7.0
   Setup, shift at SS (ps)             +241.2          +214.3          new path through the fix
   Hold, shift at FF (ps)              +7.0            +7.0
   Flat setup and hold, func (ps)      +10.1, +9.0     +10.3, +9.0
   Flat setup, shift at SS (ps)        +228.1          +197.8          new path through the fix
   Cells after synthesis               9,565           9,545           new synthesis, compared by ``equiv``
   Cells as placed                     15,078          15,078
   Spare logic cells left              288             283             five used by the fix
   Nets changed, wire added            \-              14, 133 um      M1 to M4 and V1 to V3 only
   Cell area (um2)                     2,484           2,484
   Power at TT, workload (mW)          416.3           416.3
   IR drop, VDD and VSS                1.30%, 1.23%    1.30%, 1.23%
   Lines and branches covered          99.5%, 99.1%    99.5%, 99.1%
   Mutants caught, main and control    28/30, 18/20    28/30, 18/20
   Bench time, eight runs (s)          21.5            22.4
   DRC violations                      0               0
   ==================================  ==============  ==============  ==========================================

The wire added is the routing session's total on the 14 changed nets
(run M6). The synthesis of the 1.2 RTL has 20 cells fewer than that of 1.1;
the layout keeps 1.1's netlist with the patch, and sign-off proves it equal
to the new synthesis. The tile's figures are those of release 1.1,
including its bench time of 15.4 s in this run.

6 Earlier releases
==================

Release 1.1 was rebuilt from its commit as the start of this run, and its
final DEFs matched their sums. Release 1.0 was exported from commit 1941315
into a folder outside the project in the same session and built with its
own make to the final DEF and GDS of both levels in 4 minutes on 4 cores;
its sign-off was not run again.

7 Open and unchecked
====================

Nothing is open in ``signoff/pending``. The following were seen and left.

- The top's fabric input setup is +9.8 ps, against +11.3 ps in release 1.1,
  because the port budgets now count from another register near the mean
  ``clk`` arrival (run record M1 to M6, section 3).
- The bench cannot tell ``empty`` from one that lags ``m_axis_tvalid`` by a
  ``clk`` cycle: the cycle in which an APB read arrives is not seen at the
  ports. Equivalence of the netlist with the RTL covers the layout, not the
  RTL's choice of cycle.
- No mutant was drawn on the new logic, so the mutant check says nothing of
  it; scratch copies of the RTL with ``empty`` inverted, ignoring the
  waiting result or ignoring ``drained`` each failed the bench.
- The metal fix stage has been run on this fix alone. A fix that needs a
  spare flop, and so a new sink on a clock leaf, has not been tried.
- Carried over from release 1.1: tile hold in shift at FF of +3.4 ps, tile
  mutant survivor 3, miss queue entries 2 to 15 that never fill, DRC on
  sampled windows, typical-only SRAM views and per-level extraction.
