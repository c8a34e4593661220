.. ==========================================================================
.. t26_tree_groups.rst  Tree counts that are not a multiple of four
.. ==========================================================================

===============================================================
Runs T26 to R20: tree counts that are not a multiple of four
===============================================================

1 Scope
=======

Release 2.4 mends a scorer built with 13, 14 or 15 trees, which took four
documents and never returned a result. Two groupings in the tile assumed a
multiple of four trees. The walk lane gave each four trees' level and
address registers one clock gate and sized the gates as ``TREES / 4``, so
at 13 trees the registers of tree 12 had no clock and never loaded, and
the lane waited for that tree forever. The split-feature cache grouped its bytes by twelve nodes and
sized the groups as ``3 x TREES / 12``, so the bytes of the last trees were
never stored and their levels 0 and 1 decided on unwritten values. Release
2.2, which first passed the top's ``TREES`` to the tiles, exposed both.

Both counts now round up, and the last group holds the one to three trees
that are left. At 12 and 16 trees every group is full, so nothing else
changes. No other grouping of trees or split nodes by a fixed size was
found in the tile or the top (the groupings by four in the top are of the
eight tiles). The testbench's cache monitor grouped its coverage point the
same way and was rounded up alike.

2 T26: the tile's netlist at 16 trees
=====================================

The tile was synthesized from the mended RTL (4b959bf) and from release
2.3's (2574b1d), each in a build of its own. The two netlists are equal:

::

   d89a22874ecf97614e87bebadf04565496f18f1fc0e8b571727443158522c108  2574b1d
   d89a22874ecf97614e87bebadf04565496f18f1fc0e8b571727443158522c108  4b959bf

The top's RTL did not change, and its synthesis reads the tile's timing
view, which is written from the tile's placement. Run R20 built both tops
from the mended RTL, and their netlists are SHA-256 723940b5, equal to
release 2.2's (section 4).

3 C8 and C9: the tree count testbench
=====================================

The 12-tree testbench takes the tree count as a parameter of its top and
reads case files written for each count, and ``make check-trees`` runs it at
12, 13, 14 and 15 trees. The case generator refuses a case in which walking
any set of the absent trees in all eight tiles leaves a pool score
unchanged. The interval is held to max(32, 2.5 x ``TREES``) cycles without
rounding. C8 ran both targets on the work build at 393140c.

.. table::

   =====  ===================  ================  ===========  ==========
   Trees  Hot places read      Scores right      Interval     Bound
          back nonzero                           (cycles)     (cycles)
   =====  ===================  ================  ===========  ==========
   12     0 of 128 (48-63)     160 of 160        32.00        32.0
   13     0 of 96 (52-63)      160 of 160        32.00        32.5
   14     0 of 64 (56-63)      160 of 160        32.47        35.0
   15     0 of 32 (60-63)      160 of 160        35.18        37.5
   =====  ===================  ================  ===========  ==========

``make check-trees-faults`` runs the 12-tree fault of release 2.2 and, at
13, 14 and 15 trees, copies of the walk lane and the cache with their group
counts rounded down by ``sed``. Each rounded-down run takes four documents
and ends on the bench's quiet limit:

::

   groups_13: 4 documents taken, 0 results checked, 191.3 us simulated
   ERROR at 190988.158 ns: scores: 4 results missing after 3000 quiet cycles

C9 ran the bench at 13, 14 and 15 trees on release 2.3's own walk lane and
cache (2574b1d), and each run failed the same way, with ``STATUS`` reading
0 after the stream, so ``drained`` never returned. The bench at 12 trees
passes on both.

In four states the unwritten cache bytes are unknown, so the cache's fault
alone also stops the scorer rather than giving a wrong score. Each copy was
run once alone at 13 trees and both stopped, so the wrong score that a
two-state build gives with only the walk lane mended is not a case of the
bench.

4 R20: the release run
======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 4b959bf
in 218 minutes, started as soon as the RTL was mended. The commits after it
up to the release commit 546d190 change the tree count bench, its cases and
script, the cache monitor and documents, none of which the sign-off command
reads, and C10 ran the checks that read them from a clean clone of 546d190.
Every configuration gave SIGNOFF PASS with the record matching, the released
top's mutant check included, which in R19 had stopped on a tool error. The
target exited 2 on the tile port budget check alone, which failed as
expected with all 37 entries listed and their figures matching
``signoff/pending``:

::

   port budgets: 32192 measurements of 280 ports, 37 over their budget
   port budgets FAIL: 37 ports over their budget, 37 listed in the pending file

Both tops' synthesized netlists are 723940b5, equal to release 2.2's, and
the tile's is d89a2287. The figures below equal R19's, and every other
project check of both tops passed at both grades, the flat timing, flat
interface and clock checks among them.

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

Four more clean clones of 546d190 ran beside it:

.. table::

   ==============================================  ==========  ===========================================
   Run                                             Minutes     Result
   ==============================================  ==========  ===========================================
   CI, ``.ci/run`` with an empty ``HOME``          23          pass
   ``make proof`` (Q6)                             10          all proofs ended as expected, the same 17
                                                               passing and 20 must-fail solver tasks as Q5
   ``make handoff``                                18          pass; GDS digests, time stamps cleared,
                                                               tile 0c83c6f0, top 297e9fac, derivative
                                                               14a75c06, equal to R19's
   C10: ``check-trees``, ``check-trees-faults``,   5           pass; the four counts and fault runs as in
   ``check-bench-monitors`` and its faults                     C8, the monitored runs and both fault copies
                                                               as before
   ==============================================  ==========  ===========================================

The bench took 29.5 to 39.1 s of simulation in the six sign-off runs, over
the 25 s asked and under the 40 s limit by 0.9 s at ``gbdt_scorer_1200``,
while the machine ran two sign-offs with CI, the proofs, the hand-off and
C10 beside them, at a load of 30 to 40 on 15 cores.

5 Not checked
=============

- The tree count bench runs at 943 ps with one seed, on the RTL, with the
  same 64 pool documents at every count and a model placed by the compiler.
  No netlist at 13 to 15 trees is built, since the hardened tile holds 16.
- The probe of the exact interval bound set it below a measured interval.
  An interval between the exact and a rounded bound, which the design does
  not produce, was not run.
- The generator's guarantee holds for the absent trees walked in every
  tile, not for a design that walks them in some tiles only.
