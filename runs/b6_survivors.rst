.. ==========================================================================
.. b6_survivors.rst  Mutant survivors at RTL freeze and bench time
.. ==========================================================================

==========================================
Run B6: mutant survivors and bench time
==========================================

Runs B3 to B5 left four survivors in the top's main draw and two in its
control draw, and the tile's draw left four. All but one now have a test
that catches them or a proof that they change no port, kept in ``formal/``
and run by ``make proof``. The same run cut the bench's time. The RTL is
unchanged.

1 Survivors and what answers them
=================================

The draws before the change (``signoff run ... --only mutants``) named the
survivors below.

.. code-block:: text

   survivor 0 (all): rtl/tile/gbdt_walk_lane.sv:355: 'node_lost & (s1_tree == TREE_W'(tree))' stuck at 0, in the logic of u_tile_2.u_lane_b.g_tree[11].lost
   survivor 5 (all): rtl/tile/gbdt_miss_queue.sv:58: bit 2 of the value after 'entry[index] <= first_tree;' inverted, in the logic of u_tile_5.u_lane_a.u_miss_queue.entry
   survivor 25 (all): rtl/common/gbdt_reset_sync.sv:13: u_reset_ctrl.u_core_sync.capture is never reset
   survivor 26 (all): rtl/common/gbdt_sync_bit.sv:13: u_apb_slave.u_core_reset_sync.q stuck at 1
   survivor 94 (control): rtl/tile/gbdt_miss_queue.sv:60: u_tile_0.u_lane_a.u_miss_queue.push_second stuck at 0 in 'push_second && second_index == COUNT_W'(index)'
   survivor 99 (control): rtl/tile/gbdt_miss_queue.sv:60: 'second_index == COUNT_W'(index)' stuck at 1 in 'push_second && second_index == COUNT_W'(index)'
   tile survivor 3 (all): rtl/tile/gbdt_feature_input.sv:94: bit 6 of a constant inverted in 'port_data[8 * feature_byte +: 8]'
   tile survivor 11 (all): rtl/common/gbdt_feature_store.sv:20: 'read_enable & ~scan_en' stuck at 1, in the logic of u_lane_b.store_read_data
   tile survivor 16 (all): rtl/tile/gbdt_miss_queue.sv:60: u_lane_b.u_miss_queue.second_index[0] inverted in 'second_index == COUNT_W'(index)'
   tile survivor 21 (all): rtl/tile/gbdt_hot_tier.sv:84: u_hot_tier.g_lane[0].g_tree[0].g_node[2].g_child.stored_pointer[9] stuck at 0

The miss queue mutants act on single entries. In the mutated netlists
survivor 5 sits at entry 5, survivors 94 and 99 at entry 15, and tile
survivor 16 at entry 14. They are answered together below.

.. table::

   ==========  ======================================  ==============================================
   Survivor    Effect                                  Answer
   ==========  ======================================  ==============================================
   0           tree 11 stays in flight while queued    proof ``lost_flag``: equal outputs
   5, 94, 99   queue entries 5 and 15                  proof ``miss_queue_depth``: at most 2 queued
   25, 26      core reset released one edge early      ``core_reset``: release sweep
   APB sync    APB reset released one edge early       ``apb_reset``: first access as ``presetn`` rises
   tile 3      byte select reads past bit 63           open, see section 2
   tile 11     idle feature reads under ``scan_en``    proof ``store_read``: equal outputs in ``func``
   tile 16     queue entry 14                          proof ``miss_queue_depth``
   tile 21     hot pointer bit 9                       ``load``: trees 0 and 15 moved above 511
   ==========  ======================================  ==============================================

**Reset release.** The interface now fixes each reset's release
(*Rotala-GBDT scorer: interface*, section 7.3). The core leaves reset at the
third ``clk`` edge after ``rst_n`` rises, and an APB access is refused when
that edge comes after the ``pclk`` edge that ends its setup phase. The APB
slave leaves reset at the third ``pclk`` edge after ``presetn`` rises, and an
access started as ``presetn`` rises gets ``apb_pready`` at the fourth. Both
were measured on the RTL by the new checks before they were written into the
interface. The ``core_reset`` run sweeps the release over 24 steps of 0.41
ns across the setup edge and checks every answer, and fails if the sweep
does not see both outcomes. The ``apb_reset`` run starts an ``ID`` read as
``presetn`` rises at four phases of ``pclk``. Survivors 25 and 26 fail the
sweep, for example:

.. code-block:: text

   ERROR at 56321.615 ns: release 0.123 ns from the setup edge: pslverr 0, expected 1

The first stage of the ``pclk`` synchronizer of ``presetn`` was not in this
draw. A copy of the RTL outside ``rtl/`` with that flop's reset removed fails
the ``apb_reset`` run:

.. code-block:: text

   ERROR at 70991.625 ns: first apb_pready at pclk edge 3 after presetn rose, expected 4

**Moved trees.** No model placed tree 0's level-2 nodes above address 511,
so bit 9 of its level-1 pointers never carried a score. The ``load`` run now
rewrites trees 0 and 15 of every tile at node addresses 512 and up, fills
their old node words with the records of another tree, and scores eight
documents. Tile survivor 21 fails it (``document 24: result ...ffffed64,
expected ...000084a6``).

**Lost flag.** With the S1 term of tree 11's lost flag removed, a queued
tree 11 sits in flight instead of waiting for replay. Neither state is chosen
by round robin and the replay leaves both, so no output changes. The proof
compares the walk lane with a copy that has the mutation, on the same free
inputs from reset, and asserts every output equal in every cycle, with
invariants that relate the two copies' registers (property-directed
reachability, 83 s). The same check fails in 6 cycles on a copy whose
tree 11 lost flag is held high, which hangs the bench, at the invariant
that relates the two copies' tree states.

**Miss queue depth.** Each lane issues one step a cycle, a non-empty queue
is popped every cycle, and at each bank the lanes' conflicts alternate, so
losses cannot outrun replays. The proof runs both walk lanes with the four
node arbiters and the leaf arbiter as the tile wires them, with free record,
feature and leaf data and free model accesses that never meet a lane request
at their bank, which the top's load rule ensures. It proves that neither
queue ever holds more than two trees. The same run with a bound of zero fails
at cycle 6, so the count is live. Entries 2 to 15 therefore never hold a
tree, and survivors 5, 94, 99 and tile survivor 16 change no port. This is
a review finding (*Rotala-GBDT scorer: design review record*, row V2). A
synthesis of the queue alone gives 364 cells with 16 entries and 75 with
two, so entries 2 to 15 cost about 289 cells (56 flops) a lane, 578 a tile
and about 4,600 in the scorer, some 2.7% of the tile. The RTL is frozen and
keeps them.

**Feature store read enable.** In ``func`` ``scan_en`` is 0, so the mutant
differs only in reads in cycles in which the lane asked for none. The proof
runs the walk lane twice on free inputs, the two copies' store data equal
after every cycle in which the lane read and free otherwise, and shows every
output equal. Without that rule the check fails at cycle 9, where the S5
feature bytes of the two copies part. In ``shift`` the
store's output is undefined with or without the mutant.

2 Left open
===========

The new checks ran on the RTL only. The sign-off command's gate-level runs
of the bench were not run here, since this worktree holds no netlist.

Tile survivor 3 forces bit 6 of the byte select's shift amount, so the
selected byte starts past bit 63 of the beat. The bench's two-state
simulator wraps the index to the same byte, so no run there can see the
mutant. The simulator in four states gives an unknown byte, and the
``backpressure`` run fails on a copy of the RTL with the mutation (the miss
queue assertions fail once the unknown reaches the tree numbers), while it
passes on the RTL. The sign-off command judges mutants in the two-state
simulator only, so the survivor stays and is listed.

The occupancy proof assumes the load rule. A run without it was stopped
undecided after six minutes. The tile's draw applies its mutants under any
tile inputs, so tile survivor 16 rests on the same proof and on the rule that
the tile's interface states (a model access only while the lanes are idle).

3 Draws before and after
========================

The draws, with the same seed, before and after the change are given below.
Survivors answered by a proof stay in the sign-off command's count, so the
top keeps survivors 0, 5, 94 and 99 and the tile keeps 3, 11 and 16.

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. table::

   =============  =================  =================
   Draw           Before (B5 bench)  After (B6 bench)
   =============  =================  =================
   top, all       26 of 30           28 of 30
   top, control   18 of 20           18 of 20
   tile, all      26 of 30           27 of 30
   tile, control  20 of 20           20 of 20
   =============  =================  =================

4 Bench time
============

Profiling showed the model loads as the repeated work: every run loads a
model over APB before it tests anything, and the loads took 613 of the 954 us
simulated. A model write is paced by the tiles (one every 16 ``clk``
cycles), so the bench now queues the writes of each space back to back and
runs the loads on a 1.5 ns ``pclk``, where the longest write takes 13
``pclk`` cycles against the limit of 16. A ``LOAD_DATA`` read would take 17
cycles at that speed, so reads stay on the 2.137 ns ``pclk``. The
``apb_reset`` run loaded its model on the 10 ns ``pclk`` (187 us) and now
loads it like the others, then switches to 10 ns for every reset check. The
register hole sweep of the ``load`` run is queued back to back as well.
Every check of every run is kept, and the new checks add 4 us.

.. table::

   ============  ================  ===============
   Run           Before (us)       After (us)
   ============  ================  ===============
   workload      104.6             75.9
   worst         117.9             84.3
   backpressure  58.1              45.6
   framing       194.0             162.6
   load          96.1              77.6
   core_reset    68.2              59.1
   apb_reset     227.8             72.3
   both_resets   87.4              74.8
   all eight     954.1             652.2
   ============  ================  ===============

The sign-off command counts processor time, and on this shared machine the
same bench gave 22.0 s and 31.3 s in two runs a few minutes apart, so single
figures compare badly. The figures below are the command's own
(``--only bench``), the old bench being the B5 testbench put back for the
run.

.. table::

   ========================================  ==========  ==========
   Run                                       Before (s)  After (s)
   ========================================  ==========  ==========
   top, beside a mutant run                  21.2        17.9
   top, alone, twice in turn                 22.0, 31.3  19.7, 18.2
   tile, alone                               23.8        18.7
   top, bench and coverage together          \-          20.5
   ========================================  ==========  ==========

Built as the command builds them and run side by side on five cores, twice
each in turn, the two benches took 20.9 and 20.8 s before and 15.2 and 14.9 s
after, a cut of 28%. At that ratio a machine state in which the old bench
took 42 s gives about 30 s, so the goal of 25 s is met only where the old
bench took 34 s or less. It stays open. What is left is mostly model loading
at the tiles' own pace (330 us) and the framing run's cache fill phases.
