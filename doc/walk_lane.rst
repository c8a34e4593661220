.. ==========================================================================
.. walk_lane.rst  Walk lane pipeline, bank arbitration and replay
.. ==========================================================================

===========================================
Rotala-GBDT tile: walk lane and miss queue
===========================================

1 Walk lane
===========

Each tile has two walk lanes, A and B. A lane holds one state entry for each
of its ``TREES`` trees: the document slot, the level (2 to 5), the node
address and a state (idle, ready, in flight, waiting for replay). A tree
starts a document when the lane has that document's beat 31 and the hot tier
has given the tree's level-2 address. The lane issues at most one cold step a
cycle.

The cold step is pipelined over six stages, named below. Every stage ends in a
register.

.. table::

   =====  ==========  ==========================================================
   Stage  Name        Work
   =====  ==========  ==========================================================
   S0     issue       choose the step: the miss queue head, else the next ready
                      tree in round-robin order
   S1     arbitrate   request node bank ``addr[1:0]``, row ``addr[9:2]``; the
                      bank arbiter grants and drives the macro's address; a
                      lost step enters the miss queue
   S2     node read   macro output through the bank mux into the record register
   S3     feature     feature store read at ``{slot, feature[7:3]}``; at level 5
                      the leaf bank is requested at word ``pointer[8:1]``, and a
                      lost step enters the miss queue
   S4     select      byte ``feature[2:0]`` of the feature word; leaf word
   S5     resolve     compare, next address ``pointer + go_right``, or at level
                      5 the leaf ``2 x pointer + go_right`` into the document's
                      accumulator; the tree state is written back
   =====  ==========  ==========================================================

The round-robin pointer moves to the tree after the one issued. A tree that
has resolved level 5 moves to its other slot and starts again when that slot
holds a document whose leaf the tree has not yet added.

A tree issued at cycle c resolves at c+5, and its next step can issue no
earlier than c+6. With 16 trees in round-robin order the next turn comes at
c+16, so the loop never stalls on its own result.

2 Bank arbitration
==================

Each of the four node banks and the leaf bank has one arbiter. Its
requesters are lane A, lane B and the load port. The load port has the
highest priority. Between the lanes, the lane that lost the last conflict at
that bank wins the next one, so neither lane can lose twice in a row at one
bank. After reset lane A wins the first conflict at every bank. A grant is
for one cycle, and the bank mux select is the registered grant.

3 Miss queue
============

Each lane has one miss queue, a first-in first-out list of tree numbers
with two entries (``MISS_DEPTH``), the bound proved in section 5. A step
that loses at S1 or S3 does not change its tree's level or address. Its tree number enters the
queue and the tree waits for replay. A step lost at S3 and a step lost at S1
can enter the queue in one cycle, the S3 step first, so the queue takes two
entries a cycle. At S0 a non-empty queue has priority over the round-robin
order, and the round-robin pointer does not advance in a replay cycle. S0 reads the
queue as it stood at the start of the cycle, so a step lost in a cycle
replays no earlier than the next. A
replayed step starts again at S0, so a level-5 step that lost the leaf bank
reads its node again.

The lane keeps two accumulators, one for each slot, so that trees of the next
document can start while the last trees of the previous one drain. When all
``TREES`` trees of a document have resolved level 5, its score is ready. The
tile's score output returns the scores of both lanes in document order and
releases the slot with each score, one cycle after the document's last leaf
is added.

4 Rules that the protocol must keep
===================================

The model check and the testbench hold the lane to these rules:

* every step that enters S1 either completes or enters the miss queue,
  exactly once,
* a bank's read data reaches only the lane that was granted, with the record
  at the granted address,
* each tree visits levels 2 to 5 in order for each document, and adds exactly
  one leaf to that document's accumulator,
* a document's score leaves only when all its trees have resolved, and scores
  leave in document order,
* no state is reached in which a lane holds a waiting step that can never
  issue (no deadlock), and a waiting step issues within a bounded number of
  cycles (no starvation).

5 Model check
=============

The miss queue and bank arbitration protocol is checked by two Murphi models
in ``formal/``, explored with rumur. The message model
(``miss_queue_messages.m``) holds the lanes, arbiters, miss queues,
accumulators and score order as actors that exchange requests, grants,
losses, replays, leaf requests, completions and score releases in any
interleaving. A reply that the receiving tree's state does not expect is an
error. The pipeline model (``walk_pipeline.m``) steps both lanes cycle by
cycle through S0 to S5 with the tree state table, the miss queue, the stage
registers, the node and leaf bank outputs, the arbiters' last-loser state,
the accumulators and the score order. It has only the stalls and bypasses of
sections 1 to 3.

5.1 Sizes
---------

Both models run at the smallest size at which requests collide, listed
below.

.. table::

   ====================  ======  =====  ==================================================
   Item                  Design  Model  Reason
   ====================  ======  =====  ==================================================
   Lanes                 2       2      both lanes must meet at a bank
   Trees for each lane   16      2      two trees give S1 and S3 losses in one cycle
   Cold levels           4       2      level 4 stands for levels 2 to 4, level 5 is kept
   Node banks            4       2      two banks give both a conflict and a miss
   Leaf bank             1       1
   Slots for each lane   2       2      overlap of two documents in one lane
   Leaf value            int16   1 bit  sums are compared modulo 2
   ====================  ======  =====  ==================================================

Node placement is free in the pipeline model. The bank of each lane's next
node is chosen at every resolve, while the first cold node of a tree sits in
bank ``(tree + slot) mod 2``. In the message model placement and paths are
fixed by tree, slot and level, because the free interleaving already brings
the lanes together on every bank. In the pipeline model lane A's documents
are written as soon as their slot is free and lane B's at any later cycle,
which gives every phase between the lanes. A free write time for both lanes
did not finish within the limit.

5.2 Properties
--------------

The properties below are checked in every reachable state. Murphi has no
liveness over paths, so starvation is bounded by counters, and rumur's
``liveness`` checks that an empty scorer can be reached from every state.

.. table::

   ============  =================================================================  ========
   Class         Property                                                           Models
   ============  =================================================================  ========
   Ownership     read data reaches only the granted lane, with the record or leaf   both
                 word at the granted address
   Ownership     every step that entered S1 is in exactly one stage or queued       pipeline
                 exactly once, and a queued tree is in its queue once
   Data          each tree adds one leaf to each document, the score equals the     both
                 sum of the trees' leaves, and no leaf lands in an empty slot
   Order         each tree passes its levels in order without a skip or repeat,     both
                 and scores leave in the order A0, B0, A1, B1
   Deadlock      an empty scorer is reachable from every state, and no state is     both
                 stuck
   Starvation    a level step loses at most twice, and a ready tree waits behind    pipeline
                 replays at most one cycle
   Load port     a load request never meets a lane request                          message
   ============  =================================================================  ========

5.3 Results
-----------

Both models pass. The figures below come from ``make -f formal/model.mk
model`` with 4 verifier threads.

.. table::

   =======================  =========  ===========  ========
   Model                    States     Rules fired  Time (s)
   =======================  =========  ===========  ========
   miss_queue_messages.m    3,678,424  13,852,768   61
   walk_pipeline.m          5,052,438  7,734,094    177
   =======================  =========  ===========  ========

Each model was seen to fail on a broken rule. Fixed priority for lane A in
place of last-loser-wins broke the loss bound in the pipeline model after
482,967 states. A lost step that moved its tree to the next level failed the
level order check after 2,051 states. A loser dropped instead of queued left
its tree waiting for a reply that never came, and the message model reported
a deadlock after 68,881 states.

5.4 Findings
------------

A step can lose more than once in a row. Last-loser-wins acts between lanes,
not between steps, so a level-5 step that loses a node bank can replay, win
it and then lose the leaf bank. In the message model a step also loses the
same bank again when another step of its own lane has used the lane's turn
there in between. The pipeline model with two trees saw at most two losses
for one level step. With 16 trees no fixed bound was derived. The losses are
still bounded, because the other lane can run at most two documents ahead
under the score order, and then stops requesting. The testbench records the
largest number of losses of one step.

A lost S3 step and a lost S1 step of one lane can meet in one cycle, so the
miss queue takes two entries a cycle (section 3).

On the RTL, with 16 trees a lane and the tile's arbiters, no push finds a
miss queue of two entries full while no model access meets a lane request:
the count left after a cycle's pop, plus that cycle's pushes, never exceeds
two. This is proved on the walk lanes and arbiters themselves (``make
proof``), and the same proof with a bound of zero fails, so the count is
live. Two is also reached. With random legal traffic on the same lanes and
arbiters (documents only into free slots, releases only of finished
scores), a queue holds two trees 73 cycles after reset, and with a queue of
one entry the bound fails in the cycle before. A bounded proof from reset
does not reach that depth, so this witness is a simulation. Until release
1.4 each queue had 16 entries, of which entries 2 to 15 never held a tree
(design review finding V2).

Under this bound the S1 loser can also be written into entry 1 when it
belongs in entry 0 without changing any output, because entry 1 then lies
beyond the count and is written again before it is read. Top survivors 99
(``|| index == 1`` in entry 1's write select) and 98 (entry 1's compare of
``second_index`` held at 1) make this change. A harness of the queue
beside a copy with the change, popping each on its own head as the lane
does, proves that both heads stay equal from reset while the bound holds
and ``scan_en`` is low (``queue_entry-prove``, ``queue_entry-stuck``). The same harness fails when
the S1 loser's write into entry 1 is lost (``queue_entry-changed``) and when
entry 0's compare is held at 1 instead (``queue_entry-head``). In the second
case a queue holding two trees pops its head while the S1 loser is pushed
alone, and the loser overwrites the new head.

A load request meets a lane request if admission opens while a model access
is still in flight. The tile relies on the top's rule that model accesses
happen only while the lanes are idle, and on the 32 beats of a document
taking longer than a write (8 cycles).

5.5 Rules decided
-----------------

The protocol text left the points below open. They are rules of this
specification and are written into sections 1 to 3.

.. table::

   ===  ===========================================================================
   No.  Rule
   ===  ===========================================================================
   1    A lost step keeps its tree's level and address, and the tree state
        becomes waiting.
   2    The S3 loser enters the miss queue ahead of the S1 loser of the same cycle.
   3    S0 reads the miss queue and the tree states as they stood at the start of
        the cycle. Nothing written in a cycle is bypassed to S0.
   4    The round-robin pointer moves to the tree after the one issued.
   5    After reset lane A wins the first conflict at every bank.
   6    A tree that has added its leaf moves to its other slot and starts when that
        slot holds a document whose leaf it has not yet added.
   7    A score leaves one cycle after its document's last leaf is added.
   ===  ===========================================================================

5.6 Left out
------------

The models leave out the feature store, the hot tier's timing (trees start
the cycle after their document is present), the compare itself (paths are
chosen freely or fixed), leaf values wider than one bit, and the load port's
own reads and writes. The pipeline model has no load port, since it cannot
meet a lane under the rule above. The bounds of section 5.2 hold at two trees
a lane only. Longer miss queues, more trees between a loss and its replay,
and throughput are left to the testbench.

6 Clock gates in the RTL proofs
===============================

At 16 trees each lane has eight clock gates, ICGx1 cells behind the gate wrapper
(*Rotala-GBDT scorer: specification*, section 5.4). The proofs on the lane's
RTL beside the surviving mutants run on one clock. Every flop behind a gate
becomes a flop on ``clk`` whose clock enable is the gate's ``ENA | SE``, and
the gate is removed. The gates of one lane and their flops are listed below.
A harness of two lanes has 16 gates and 628 such bits.

.. table::

   ===============================  =============================================  =========
   Gate                             ENA (SE is ``scan_en``)                        Flop bits
   ===============================  =============================================  =========
   ``u_slot_gate``                  ``tree_done``, or reset                        16
   ``g_record_gate[0]`` to ``[3]``  ``record_load`` of one of its four trees       48 each
   ``g_slot[0..1].u_sum_gate``      ``written``, ``released`` or ``added``, or     49 each
                                    reset
   ``u_miss_queue.u_entry_gate``    ``push_first``, ``push_second`` or ``pop``     8
   Lane                                                                            314
   ===============================  =============================================  =========

6.1 Rewrite
-----------

The rewrite (``formal/gated_flops.py``) works on the harness after
elaboration and flattening, with the gate cells kept as black boxes, and
before any flop is merged with its enable or reset. A synchronous reset
behind a gate therefore still acts only in a cycle in which the gate opens,
as in the gated design. The rewrite stops with an error when a gate's output
reaches anything but the clock pin of a rising-edge flop, when a flop is left
on another clock, and when the flop bits of any gate differ from those found
in a second elaboration of the same harness with the latch model.

6.2 Condition on the enables
----------------------------

ENA and SE may change only after a rising edge of ``clk`` and must settle
before the next rising edge. In silicon this is what the ICG cells'
``setup_rising`` and ``hold_rising`` checks of ENA and SE against CLK
require, and sign-off timing checks them. In a zero-delay simulation a
change in the time step of a rising edge must come after the edge in delta
order, as a flop's output does, and the last change must fall in an earlier
time step than the next rising edge. Changes in the high and the low phase
are allowed, glitches included.

6.3 Soundness
-------------

The single-clock proofs stand for the gated design for the reasons below.

1. The Liberty function of ICGx1 and ICGx4 (``latch_posedge_precontrol``,
   statetable from CLK, ENA and SE to IQ, GCLK = CLK & IQ) is a latch that is
   open while CLK is low. A latch and a next-state function are written from
   that statetable at run time (``formal/icg_liberty.py``), with the SS, TT
   and FF files required to agree.
2. A multiclock proof (``formal/clock_gate_flop.sv``) shows that for every
   sequence of CLK, ENA, SE and data the proofs' cell model gives the Liberty
   latch's GCLK at every step, and that a flop behind it always equals a flop
   on CLK with enable ENA | SE. In the multiclock model a flop takes the data
   of the step before its edge, so an enable that changes in the step of an
   edge is seen after that edge. The model holds the condition of section 6.2
   by construction.
3. Neither flop's output depends combinationally on ENA, SE or data. Every
   gate and its flops can therefore be exchanged for enabled flops, and every
   other signal of the harness stays equal at every step.
4. After the rewrite every flop takes the rising edge of one clock. The
   harnesses' assertions and assumptions are immediate, over state and
   inputs. A step of the multiclock model between two edges is then a state
   of the single-clock model with other inputs, and the single-clock proof
   covers it.

The multiclock model also has runs with a rising edge into its first step,
which load the solver's free sampled values rather than any design state.
The proof of item 2 assumes CLK low in the first step, and the single-clock
proofs leave those runs out. Both harnesses start in reset.

6.4 Lost-flag environment
-------------------------

The lost-flag harness drives the grants freely. Free grants can overflow the
queue's two entries (a random simulation of one lane with free grants, not
part of ``make proof``, overflowed at cycle 362), and the harness's invariant
on the queue count then fails. The harness therefore
assumes that no push finds the lane's queue full. This is the occupancy
bound of section 5.4, which is proved for the tile's arbiters under the
top's load rule. The copy's requests equal the lane's, so in the tile the
arbiters grant both alike.

6.5 Results
-----------

The figures below come from ``make proof`` with one job. Times are wall
seconds of each task, without the builds and elaborations before it. The
whole run took 3 min 17 s from an empty build directory.

.. table::

   ==============================  =================================================  =====================  ========
   Task                            Checks                                             Result                 Time (s)
   ==============================  =================================================  =====================  ========
   ``icg_model-simulation``        bench models against the Liberty latch, with       equal                  1
                                   every enable pair at 7 places of a cycle after
                                   each of 4 entering pairs and then 100,000
                                   random cycles (231,072 cycles)
   ``icg_model-latch``             the proofs' latch model, the same cycles           equal                  1
   ``icg_model-early_enable``      an enable change ahead of the edge in its time     differs, as it must    0
                                   step
   ``icg_model-late_sample``       a model that takes the enable after the edge       differs, as it must    1
   ``icg_model-high_latch``        a latch open while CLK is high                     differs, as it must    1
   ``clock_gate_flop-prove``       gated flop against enabled flop, GCLK against      proved (k-induction)   1
                                   the Liberty latch
   ``clock_gate_flop-high_latch``  the same with a latch open while CLK is high       fails, as it must      0
   ``clock_gate_flop-ena_only``    the same with ENA alone as the enable              fails, as it must      1
   ``gated_flops-cosim``           lane against its rewrite, 200,000 random cycles    equal                  1
                                   with scan shift and resets
   ``gated_flops-rotate``          each gate's flops on the next gate's enable        differs, as it must    0
   ``gated_flops-drop``            one flop left without its gate                     count fails, as it     0
                                                                                      must
   ``miss_queue_depth-bound``      occupancy bound, multiclock as before              proved (PDR)           7
   ``miss_queue_depth-tight``      the same with a bound of zero                      fails, as it must      5
   ``store_read-prove``            store read mask survivor changes no output         proved (k-induction)   9
   ``store_read-any_data``         the same without the read data rule                fails, as it must      6
   ``lost_flag-prove``             lost flag survivor changes no output               proved (k-induction)   10
   ``lost_flag-differ``            tree 11 waits in the lane and is in flight in      reached at step 17     11
                                   the copy
   ``lost_flag-stuck``             lost flag held high                                fails, as it must      4
   ==============================  =================================================  =====================  ========

On the multiclock model the store-read proof also passes, in 1,187 s on PDR,
and its task without the data rule fails in 73 s. The lost-flag proof did
not close there in 30 minutes (run R11).

The co-simulation compares the lane's outputs only and is not a proof. The
event-order check shows the models' behaviour under the bench's simulator,
and its reference steps the statetable in the order of the stimulus. The
lost-flag proof rests on the occupancy bound and on the top's load rule.
