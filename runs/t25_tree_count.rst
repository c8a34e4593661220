.. ==========================================================================
.. t25_tree_count.rst  Tree count at the tiles and tile port budgets
.. ==========================================================================

==================================================================
Runs T25 to R19: the tree count at the tiles and the port budgets
==================================================================

1 Scope
=======

Release 2.2 mends two faults. A scorer built with fewer than 16 trees
stored and walked trees that it does not have, because the top's ``TREES``
reached only the APB bridge and every tile took the package's 16. And the
tile's port budgets, which one tile constraint set must hold in all eight
placements, were never measured in every placement of the delivered tops.
The top now passes ``TREES`` to its tiles, a testbench at 12 trees checks
it, and a check of the project's own measures every tile port's outside
delay against its budget. The budgets do not hold, and the misses are
listed in ``signoff/pending``. The layouts of release 2.1 stand.

2 The tree count
================

2.1 The override and the hardened tile
--------------------------------------

Each ``u_tile_N`` took the top's ``TREES`` as a parameter override. The
top's synthesis places the tile as the cell of its timing view, which has
no parameters, and refused the override. Reading the tile's RTL beside the
view let synthesis accept it, with the cell in place of the text, but the
top's netlist then changed (9,782 cells against 9,810, SHA-256 ae791b6a
against 723940b5). The release 2.1 RTL with the tile's text read gave the
same ae791b6a, so the text and not the override moved the mapping, and
keeping it would have meant both tops laid out anew.

The top instead leaves the override out where the tile is the hardened
cell, under the define ``GBDT_TILE_CELL``, which the top's synthesis sets.
There an elaboration check stops the build unless ``TREES`` is the tile's
built 16. With it both tops' synthesized netlists are 723940b5 again, equal
to release 2.1's, and a synthesis at ``TREES`` = 12 stops with "the
hardened tile holds 16 trees, not 12".

2.2 T25: the tile's sign-off with the override
----------------------------------------------

A sign-off of the tile at both grades on the work build (started by a
mistake in a shell command, and stopped by its process group once the top
runs began) showed the override in a second place. The tile's bench is the
top's testbench with the top's RTL around the tile, so the sign-off command
saw the top override the tile's parameters, and could not build the top
around the tile's netlist:

::

   design   bench/parameters: 8 overrides of the design's parameters:
            rtl/top/gbdt_scorer.sv:191 gbdt_tile #, ...
   gatesim  the bench does not build: %Error-PINNOTFOUND:
            rtl/top/gbdt_scorer.sv:191:16: Parameter not found: 'TREES'

Mutants, power and IR failed on the same build, and ``goals`` and
``record`` on the missing power figure. The tile's design file now gives its
bench ``GBDT_TILE_CELL``, so the top places the tile as the signed-off cell
there too. The tile's lock, design and bench checks then passed (82 s), and
its gate simulation and mutants (8 minutes) with the survivors 13, 25, 27
and 31 as before. The SRAM clock check (C6), which builds the workload run
on the tile netlist, failed to build with 8 errors of the same kind and
passed once its build was given the define.

The top's own checks did not see the override as a fault. Lock, design,
bench, coverage and mutants passed at the top (mutants in 9 minutes, with
the survivors 0 and 98 as before), and size, equivalence, RTL, structure
and crossings passed on the routed netlist of release 2.1.

2.3 C7: the 12-tree testbench
------------------------------

``tb/gbdt_trees_tb.sv`` builds the scorer with ``TREES`` = 12. The model is
a 12-tree ensemble for every tile placed by the model compiler, and the
records written to hot places 48 to 63 (trees 12 to 15) each point into a
real tree of the same tile, so that walking them changes all 64 document
scores (the generator refuses cases where they do not). The run takes
about 20 s in four states.

.. table::

   ==========================  ====================  ======================
   Check                       Mended top            Top without the
                                                     override (fault copy)
   ==========================  ====================  ======================
   ``TREES`` register          12                    12
   hot places 48 to 63 read    0 of 128 nonzero      96 of 128 nonzero
   back after writes
   scores of 160 documents     all equal to the      all wrong, each the
                               12-tree sums          sum with trees 12 to
                                                     15 walked
   document interval           32.00 cycles          36.95 cycles
   ==========================  ====================  ======================

The 96 are eight tiles of 12 places, since node 3 of a tree is not stored in
either build. ``make check-trees-faults`` makes the fault copy by ``sed``
and passes only if the run fails on both the read-back and the scores.

3 F9: the tile port budgets
===========================

``scripts/port_budgets.py`` reads the budgets of both tile SDCs at each
grade, the tile alone timed in each mode at SS and FF, and the flat
sessions of both tops at both grades. A port's outside delay in a placement
is its budget plus its slack alone less its flat slack, setup at SS against
the maximum and hold at FF against the minimum. The layouts were rebuilt
on the work build from the new RTL and equal release 2.1's (GDS digests
0c83c6f0 tile, 297e9fac top, 14a75c06 derivative, time stamps cleared).

Of 280 entries (bus, bound, mode, top and grade), 37 are over in at least
one placement. The worst are listed below, and every one in the README.

::

   port                                  outside  budget    over    flat
   gbdt_scorer/func/score_valid            463.3     230   233.3   207.4
   gbdt_scorer_1200/func/score_valid       463.3     400    63.3    97.4
   gbdt_scorer_1200/func/load_write        398.6     350    48.6   205.6
   gbdt_scorer_tall_1200/func/scan_in      603.8     550    53.8    13.5
   gbdt_scorer/shift/scan_en              5047.5    4000  1047.5  4552.7
   gbdt_scorer_tall/func/load_rdata/min    -14.1       0    14.1    62.0

At 1060 MHz the budgets are run F1's, from the top of release 1.x, whose
score outputs saw 187 ps outside. At 1200 MHz they are run F6's, and the
signed-off layouts moved the load and reset ports after it. In shift the
top keeps 4 ns outside its own scan pins, as the tile does, so the top's
scan wiring and ``scan_en`` tree are over the tile's 4 ns by their whole
delay. The budgets are not revised again, and both tops would have to be
laid out anew with shorter paths behind these ports to meet them, and in
shift the top's own scan budgets would have to be cut below the tile's.
The misses are listed instead, and
flat timing bounds every port (worst flat setup +13.5 ps, hold +6.1 ps).

The check fails wherever a port is over, and holds each row of
``signoff/pending`` under ``port_budgets/`` to its measured figure within
1 ps. It was seen to fail on a stale row, on a row whose figure is off, on
an SDC delay line it does not parse, and on a missing flat report.

4 R19: the release run
======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 556478a
in 202 minutes, with CI, ``make handoff`` and ``make proof`` in three more
clean clones beside it. The tile and the derivative gave SIGNOFF PASS at
both grades (29 and 30 checks), with the record matching. The released top
passed 29 checks at each grade, and its mutant check stopped on an error of
the sign-off command itself, which could not start one of its bench runs:

::

   ERROR mutants      0 of 1 items passed, 676 s
           error run: the bench did not start: prlimit: failed to execute
           .../top_full/mutants/bench0/test=core_reset.sh: Text file busy

The 1200 MHz run stopped the same way on ``test=apb_reset``. The system
refuses to start a file that is still open for writing, and the run's own
script was. Both runs were made again
in the same clone, two at a time, after the derivative's (73 minutes), and both gave SIGNOFF PASS with 30 checks, the record
matching.

The figures below equal run R18's, and the record check passed in every
configuration. Both tops' netlists are
723940b5, and the layouts' GDS digests equal R16's. Every project check of
both tops passed at both grades, among them the 12-tree testbench and its
fault copy, but the tile port budget check, which failed as expected with
all 37 entries listed and their figures matching ``signoff/pending`` (its
table equals F9's). The hand-off (14 minutes) and the proofs (10 minutes,
47 tasks as expected) passed, and so did CI (21 minutes).

.. table::

   ==========================  =============  ==========  ==========  ===========
   Configuration               Checks         Setup (ps)  Hold (ps)   Power (mW)
   ==========================  =============  ==========  ==========  ===========
   ``gbdt_tile``               29, PASS       +61.0       +2.4        39.56
   ``gbdt_tile_1200``          29, PASS       +38.3       +2.4        41.89
   ``gbdt_scorer``             30, PASS       +61.3       +6.2        322.28
   ``gbdt_scorer_1200``        30, PASS       +22.3       +6.2        341.67
   ``gbdt_scorer_tall``        30, PASS       +58.7       +0.5        321.90
   ``gbdt_scorer_tall_1200``   30, PASS       +3.0        +0.5        341.25
   ==========================  =============  ==========  ==========  ===========

The bench took 27.3 to 31.7 s of simulation in the six runs, over the 25 s
asked and under the 40 s limit, on a machine that ran two sign-offs, CI, the
hand-off and the proofs at once.

5 Not checked
=============

- The 12-tree testbench runs the released top at 943 ps with one seed and
  a model placed by the compiler. The 1200 MHz period, the tall derivative
  (the same RTL), reset in mid-traffic and a random placement at 12 trees
  are not run. Its model is loaded on a 1.5 ns ``pclk`` to keep the run
  short.
- No netlist at 12 trees is built, since the hardened tile holds 16.
- The tile port budgets are measured with the tile's worst path through
  each port alone and flat. A port whose worst path differs between the two
  would be measured against a different inside delay.
