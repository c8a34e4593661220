.. ==========================================================================
.. t2_clock_gates.rst  Bank clock gates in the tile
.. ==========================================================================

=====================================
Run T2: six clock gates in each tile
=====================================

The first sign-off bench run (B1) took 179 s for its eight runs, against the
40 s that the sign-off command allows, at about 3,900 ``clk`` cycles a second.
A trial with every clock gate model made transparent ran eight times faster,
so the 2,304 gated clocks of eight tiles were the cause.

The split-feature cache now has one gate for each lane and slot, open in a
cycle that fills one of its bytes, and the hot tier one gate for each lane,
open only on a model write to the hot space. Each byte and record loads on an
ordinary enable. Both kinds stay closed in reset, since the model and cache
have no reset. The miss queue's per-entry assertions were folded into two
over a vector, because a profile gave them 40% of the remaining time.

.. table::

   ===============================  ========  ========
   Figure                           T1        T2
   ===============================  ========  ========
   Clock gates in a tile            288       6
   Workload run, ``clk`` cycles/s   8,440     46,900
   Cells after synthesis            17,159    21,675
   Setup slack at SS (ps)           +5.95     +28.35
   Utilization at 112 x 106 um      52.4%     56%
   ===============================  ========  ========

The enable multiplexers added 4,500 cells, which brings the tile within 6% of
the planned 23,000. Utilization rose past the 53% target, which run T3
answers. The speed figures come from the workload run built as the sign-off
command builds it, with the project's own clock-gate model.
