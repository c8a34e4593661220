.. ==========================================================================
.. t4_tile_signoff.rst  Tile to GDS and its first whole sign-off runs
.. ==========================================================================

==============================================
Runs T4 to T7: the routed tile under sign-off
==============================================

Run T4 took the placed tile through scan stitching (one chain of 4,991
flops), the clock tree, routing and GDS, and ran the sign-off command on it
in full. The SRAM clock pins were taken off the tree while it was built and
then each was given its own buffer from the nearest register branch, because
hung on a leaf net they reached 254 ps of slew. About 2,000 hold buffers
went in, most on the scan hops. The router left no DRC. Two real failures
remained besides the mutant figure.

.. code-block:: text

   ir   drop/VDD  0.87186 % (at most 0.5), 6.1 mV at u_store_a.u_macro (5.26, 33.36)
   sdc  driver/shift  scan_in: driven by BUFx2_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R

The drop peaked at the register files, fed only by M5 straps at 2.7 um over
the macros and by the core grid at 5.4 um. Run T5 halved both pitches, which
brought the drop to 0.44%. The tile's scan pins are now driven like the
top's (BUFx2) in both modes and in the port budgets.

Run T5 also showed the GDS one build behind the database, since the GDS
depended on the DEF, which make did not see change. The GDS now depends on
the database itself. Run T6 rebuilt everything from synthesis and gave
SIGNOFF OPEN, with only the mutant figure open.

.. table::

   =============================  ==========  ==========  ==========
   Figure                         T4          T5          T6
   =============================  ==========  ==========  ==========
   Setup slack at SS (ps)         +89.3       +53.2       +77.4
   Hold slack at FF (ps)          +12.2       +7.4        +12.6
   Shift setup at SS (ns)         5.67        5.67        5.67
   Clock skew (ps)                17.7        20.3        36.5
   Clock latency at SS (ps)       222         223         221
   Clock-pin slew at TT (ps)      35.7        35.3        36.1
   Static IR drop                 0.88%       0.44%       0.44%
   Utilization                    54.4%       54.2%       54.4%
   Placed cells                   25,669      25,656      25,762
   Router DRC                     0           0           0
   Verdict                        FAIL        FAIL        OPEN
   =============================  ==========  ==========  ==========

The power figure is 50.9 mW, 47.6 mW of it in the macros at the sign-off
command's own SRAM estimate, against the plan's 30 mW for a tile. The IR
figure rests on that power. Every figure that touches an SRAM rests on a
typical-only view and is an estimate. The tile's mutant draw caught 22 of
30 (73%), and the walk lane and miss queue survivors are the same kind as
the top's (run B4).

Run T7 repeated the whole run on the same layout after two changes outside
it: the bench now runs all eight of its runs where the tile stands, which
meets the tile's own mutant bar (26 of 30 and 20 of 20), and the tile's
assertions wait until the tile has seen a reset. The figures equal those of
run T6, and the record check holds them within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        11 of 11 items passed, 93 s
   PASS  macros       15 of 15 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  routing      6 of 6 items passed, 186 s
   PASS  exceptions   3 of 3 items passed, 275 s
   PASS  constrained  19 of 19 items passed, 275 s
   PASS  clocks       10 of 10 items passed, 275 s
   PASS  sdc          20 of 20 items passed, 276 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  gatesim      16 of 16 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 717 s
   PASS  power        3 of 3 items passed, 723 s
   PASS  ir           2 of 2 items passed, 779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run T8: the revised port budgets
================================

Run T8 is the tile synthesized and laid out again under the port budgets
revised from the first flat run (run F1, record ``f1_flat_timing.rst``). The
inputs now take 500 to 590 ps outside and the outputs 230 to 520 ps. The
whole run gives SIGNOFF PASS, 27 checks passed, and its figures replace T7's
in ``signoff.csv``.

.. table::

   ============================  ========  ========
   Figure                        T7        T8
   ============================  ========  ========
   Setup at SS, func (ps)        +77.4     +51.8
   Hold at FF, func (ps)         +12.6     +11.8
   Cells after synthesis         21,665    21,669
   Cell area (um2)               3,908     3,921
   IR drop, VDD                  0.44%     0.44%
   Power at TT, workload (mW)    50.9      50.8
   ============================  ========  ========

The setup margin inside the tile fell by 26 ps, as the later input budgets
take from the port paths what the flat run showed they need. Mutants left
alive at the tile are the constant bit of a feature byte select and the
feature store's read enable under ``scan_en``, both in the sign-off report.
