.. ==========================================================================
.. b9_bench_time.rst  Clock gate model that the bench simulates quickly
.. ==========================================================================

=======================================================
Run B9: clock gate model that the bench simulates fast
=======================================================

1 Cause
=======

Release 1.3 took the eight bench runs from 15.4 s (release 1.2) to 23.1 s
unloaded and 33.4 s in run R10. The tile now holds 32 clock gates (23
``ICGx1`` register gates and 9 ``ICGx4`` SRAM gates, counted in the routed
netlist), so the bench simulates 256 gated clocks, against 48 in release 1.2.

The bench does not simulate ``macros/ICGx1_ASAP7_75t_R.sv`` or
``macros/ICGx4_ASAP7_75t_R.sv``. The sign-off command writes the model of
every kit cell from its Liberty into ``bench/models.sv``, and for the two
clock gates that is a latch (``always_latch``, from the cells' state
table). Only the project's own checks (``tools/sram_clocks.py`` and
``tools/scan_shift.py``) read ``macros/``.

Verilator takes an ``always_latch`` for combinational logic. Since the latch
drives a clock, its scheduler places the latch, the enable logic before it
and every flop that feeds that logic in the region that settles clocks,
which it evaluates at every clock change and then again with the rest of
the logic. The generated code shows it: the combinational logic of that
region grew from 314 statements in release 1.2 to 1,407, and the design's
combinational logic from 1,073 to 2,710 statements, because the enable
logic is kept in both regions. Each settling pass also evaluates all 269
triggers, 256 of them gated clocks, against 61 in release 1.2. Instruction
counts of the workload run (Valgrind) split the cost as below (billions).

.. table::

   ==============================  ===========  ===========  ======
   Part of the workload run        Release 1.2  Release 1.3  B9
   ==============================  ===========  ===========  ======
   Clock settling, combinational   0.58         2.55         0.24
   Clock settling, flops           2.81         2.09         2.58
   Design, combinational           2.36         4.00         2.46
   Design, flops                   1.70         0.87         0.87
   Trigger evaluation              0.47         2.03         2.23
   Dispatch and the rest           1.82         2.68         3.03
   Total                           9.74         14.22        11.41
   ==============================  ===========  ===========  ======

2 Fix
=====

The two models in ``macros/`` now raise ``GCLK`` in simulation on the rising
edge of ``CLK`` from the value that ``ENA | SE`` held before that time step,
hold it while ``CLK`` is high and drop it with ``CLK``. That is the latch's
function, but no enable logic feeds a clock combinationally any more. With
``SYNTHESIS`` defined, as the proofs read them, they keep the latch. The
value before the time step (``$sampled``) keeps an input that the bench
writes in the time step of the edge out of that edge, as the latch does
under Verilator. Without it, Verilator takes such a write into the edge,
even a non-blocking one after ``@(posedge clk)``. ``[sim] models`` in
``signoff/gbdt_tile.common.toml`` names the two files, so that the bench,
gate-level simulation and mutants take them instead of the latch built from
Liberty.

A change to the clock gate wrappers in ``rtl/common`` cannot do this. They
must instantiate the kit cell for synthesis, and the sign-off command builds
that cell's model from Liberty unless ``[sim] models`` names one.

3 Results
=========

The instruction counts of each run, which do not depend on the machine's
load, fell by 19% in all (billions).

.. table::

   ============  ===========  ===========  ======  ======
   Run           Release 1.2  Release 1.3  B9      Change
   ============  ===========  ===========  ======  ======
   workload      9.74         14.22        11.41   -19.8%
   worst         10.73        15.59        12.53   -19.6%
   backpressure  3.44         4.94         4.04    -18.3%
   framing       20.99        31.45        25.17   -20.0%
   load          9.86         14.24        11.48   -19.4%
   core_reset    4.00         5.58         4.64    -16.8%
   apb_reset     4.01         5.53         4.58    -17.1%
   both_resets   3.91         5.48         4.52    -17.6%
   Total         66.68        97.03        78.36   -19.2%
   ============  ===========  ===========  ======  ======

Scaled from the 23.1 s of the unloaded release 1.3 run, B9 comes to about
18.7 s. The sign-off command (``--only bench -j 4``, four runs side by
side) gave the walltimes below (s), with release 1.3 and B9 alternating,
each pair from one checkout of ``d605e9d`` with and without the change.
The machine was shared, with a one-minute load of 1.1 to 3.6 in the first
three pairs and 4.1 to 7.0 in the last three.

.. table::

   ============  ======  ======  ======  ======  ======  ======
   Run           1.3     B9      1.3     B9      1.3     B9
   ============  ======  ======  ======  ======  ======  ======
   workload      3.54    3.32    3.40    2.77    3.34    1.95
   worst         3.34    3.95    4.88    3.36    3.92    3.31
   backpressure  1.67    1.27    1.79    1.17    1.19    1.47
   framing       8.07    8.79    11.42   8.94    8.13    7.02
   load          3.78    3.09    3.02    3.04    4.02    3.64
   core_reset    1.92    1.38    1.86    1.63    1.96    1.33
   apb_reset     1.71    1.19    1.98    1.79    1.11    1.19
   both_resets   1.71    1.54    1.94    1.21    0.95    1.36
   Total         25.71   24.52   30.29   23.90   24.59   21.27
   Under load    32.15   23.63   29.77   20.77   28.52   22.63
   ============  ======  ======  ======  ======  ======  ======

Run one at a time under a load of 10 to 18, five rounds each, the eight
runs took 26.3 to 30.6 s on release 1.3, 20.5 to 24.4 s with B9 and 17.6
to 24.9 s on release 1.2.

4 Checks
========

Every run passes and prints what it printed before (start 70,183.2 ns, end
75,729.0 ns, 36.99 cycles a document); the logs differ only in the path of
the checkout. A monitor bound into every gate counted and hashed the times
of its rising and falling ``GCLK`` edges in all eight runs: all 256 gates
agree with the Liberty latch, 7.24 million rising edges in all, none
outside a rising ``clk`` step. A directed test of the model against the
Liberty latch, with ``ENA`` and ``SE`` changing in either phase, at either
edge, from another process and after ``@(posedge clk)`` with blocking and
non-blocking writes, gives the same edges under Verilator. Under the
four-state simulator the Liberty latch itself depends on the order of events
when ``ENA`` changes in the time step of a rising edge, and the model takes
the value from before.

.. table::

   =================================  ==========================================
   Check                              Result
   =================================  ==========================================
   bench (sign-off command)           8 of 8 runs pass, figures unchanged
   gatesim (sign-off command)         16 of 16, 64 runs on both netlists, logs
                                      as before but for timing lines
   ``make check-sram-clocks``         pass, tables as in the release 1.3 report
   ``make check-sram-clocks-faults``  both tied copies fail as before
   mutants (sign-off command)         28 of 30 and 20 of 20, each mutant
                                      caught by the same run as before
   coverage (sign-off command)        98.87% of lines, 94.96% of branches,
                                      as before
   ``make check-scan``                pass, observed bits as before
   store-read proof, elaboration      cells as before with ``SYNTHESIS``, 16
                                      latches
   =================================  ==========================================

Gate-level simulation, mutants and coverage ran before the ``SYNTHESIS``
branch was added, on the same simulation code; the other checks ran on the
final files. The three project checks read the routed netlists of the
release 1.3 build, since this checkout has none of its own. On the release 1.4 RTL (``b0edea4``,
405 triggers) the same change applies as it stands, the eight runs print
what they printed before, and the workload run falls from 16.42 to 12.57
billion instructions (-23.5%) and the core reset run from 6.38 to 5.08.
The sign-off command gave 29.6 and 26.1 s before, 19.6 and 20.7 s after,
under a load of 9 to 18.

5 Left open
===========

The gated clocks' triggers still cost about 2.2 billion instructions of the
workload run's 11.4, which leaves the bench about 18% above release 1.2.
Each gate adds about 7 million, so only fewer gates would win that back.
Scaled the same way, R10's 33.4 s on a loaded machine would come to about
27 s.

The sign-off command now notes that gate-level simulation runs on the
project's own models, and its guide keeps ``[sim] models`` for cells of the
project's own. The two models are checked against the Liberty latch here
and by the SRAM clock and scan checks, not by the command, and the proofs
read the latch branch, not the one that simulation runs. Power was not
run again here, although its activity comes from the same gated clock
edges. The top's configuration names the same two models since release
1.4, whose top bench took 21.1 s with them under a load of 17, and the
tile's 18.3 s. The model holds ``GCLK`` low from
the start until the first edge of ``CLK``, where the latch would follow
``CLK`` if the clock started high.
