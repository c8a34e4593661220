.. ==========================================================================
.. b3_mutants.rst  First mutant run of the testbench
.. ==========================================================================

==================================
Run B3: first mutant run
==================================

The first mutant run on the whole RTL (``signoff run
signoff/gbdt_scorer.toml --only mutants``) stopped before drawing any mutant:
with no mutant on, the framing and backpressure runs failed on the RTL as
the mutant tool reads it.

.. code-block:: text

   error run: with no mutant on, run test=backpressure of gbdt_tb does not pass
   on the RTL as Yosys reads it: ... watchdog: test backpressure still running

The stream source in the testbench drove a new beat in the same time step as
the clock edge that took the previous one. The RTL reads ``s_axis_tvalid``
inside its clocked block, but the netlist form of the same logic computes
the next state combinationally, and the simulator let the new beat through
at that edge. The source now drives a quarter period after the edge, and
every run passes on both forms.

The second run drew its mutants and judged them.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 732 s
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

.. table::

   ==========  ==========  =========  ===============
   Draw        Caught      Bar        Result
   ==========  ==========  =========  ===============
   all         24 of 30    85%        fail (80%)
   control     passed      70%        pass
   ==========  ==========  =========  ===============

The six survivors of the main draw are a walk lane's lost flag in one tree,
one data bit of the cache fill in one tile, one bit of a miss queue entry,
an unmapped APB address that aliases the ``TREES`` register, and the first
stages of two reset synchronizers. The last two change only how many cycles
a reset takes to release, which the interface specification does not fix.
The run took 12 minutes on 15 cores, which CI can afford.

Run B4 added an APB sweep over every unmapped word address to the load run,
and 152 probe documents to the framing run: 24 with every feature at zero,
so both lanes of every tile meet on one bank, and 128 chosen by the case
generator so that as many hot-tier decisions and feature bits as possible
change a score. Three survivors are now caught.

.. table::

   ==========  ==========  ==========
   Draw        B3          B4
   ==========  ==========  ==========
   all         24 of 30    25 of 30
   control     16 of 20    18 of 20
   ==========  ==========  ==========

The five left are listed as open. The walk lane's lost flag showed no effect
at the ports: without it the tree stays in flight instead of waiting, and
both states are skipped by the round-robin choice. The miss queue mutants act
on entries 11 and 15, which need that many trees of one lane queued at once,
and no port stimulus was found that does it. The cache data bit acts on a
hot node whose feature lies in another byte lane in all three models, and a
model with the hot nodes' features moved across the byte lanes would reach
it. The two synchronizer stages change only release timing.

Run B5 showed that the cache data bit survivor acts on a hot record whose
feature lies in byte lane 5, so a fault in lane 4 never reached it. The
framing run now rewrites the hot tier of all tiles in seven more phases,
each moving every hot record's feature by one more byte lane within its
beat, and sends 200 probe documents a phase chosen by the case generator.
Over the eight phases every hot record reads every byte lane. The survivor
is caught in phase 7, and the main draw meets its bar.

.. table::

   ==========  ==========  ==========
   Draw        B4          B5
   ==========  ==========  ==========
   all         25 of 30    26 of 30
   control     18 of 20    18 of 20
   ==========  ==========  ==========

The bench's eight runs take 27.5 s of simulation together. The survivors
left are the walk lane's lost flag, the miss queue entries 11 and 15, and the
two synchronizer first stages, for the reasons given under run B4.
