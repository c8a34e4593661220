.. ==========================================================================
.. r1_clean_signoff.rst  make signoff from a clean checkout
.. ==========================================================================

===============================================
Runs R1 and R2: make signoff from a clean clone
===============================================

Runs R1 and R2 are ``make signoff NUM_CORES=8`` in a fresh clone of the
repository, with an empty ``build/``. Each rebuilds both levels from the RTL
to GDS, runs the tile's whole sign-off, then the top's, then the project's
checks.

Run R1 (commit 32ec042) failed at the top. The tile signed off as in run T8,
with every recorded figure equal, and the project's checks passed except the
IR sum, which found no IR figure in the top's report. The top's sign-off
failed every check that times the tiles at TT:

.. code-block:: text

   error run: corner TT: there is no file build/gbdt_tile/views/gbdt_tile_tt.lib
   SIGNOFF FAIL gbdt_scorer (not signed off): 11 passed; failed: gatesim, size, ...

The top's layout needs only the tile's SS and FF views, so in a clean build
nothing had written the typical one. The top's sign-off target now depends
on every tile view (commit 03e2e5c). R1 also showed that the build repeats
exactly: the tile's and the top's final DEFs were byte for byte those of
runs T8 and S5.

Run R2 (commit 03e2e5c) is the same command after that fix.
It passed in 37 minutes on 15 cores, with the exit status 0 of the whole
target.

.. code-block:: text

   SIGNOFF PASS gbdt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS gbdt_scorer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   broadcast latency pass: 5 edges from the fabric input register to the feature stores, equal at all 8 tiles, limit 6
   top outline pass: aspect 2.156:1, widest channel 8.12 um, spine 24.11 um, 0 checks failed
   SLVT share pass: gbdt_tile 0.00%, gbdt_scorer 0.00%, limit 25% at each level
   reset check pass: control outputs known and idle for 600 clk and 56 pclk cycles after reset
   scan shift pass
   ir_sum: pass
   all floorplan checks passed
   flat timing PASS
   flat clock PASS

The top's final DEF was again identical to run S5's, so the figures of T8,
S5, F2 and C1 are those of this run. The lock check is not applicable in a
clone outside the project's folder, which holds no locked limits to compare.
