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

A tree issued at cycle c resolves at c+5, and its next step can issue no
earlier than c+6. With 16 trees in round-robin order the next turn comes at
c+16, so the loop never stalls on its own result.

2 Bank arbitration
==================

Each of the four node banks and the leaf bank has one arbiter. Its
requesters are lane A, lane B and the load port. The load port has the
highest priority. Between the lanes, the lane that lost the last conflict at
that bank wins the next one, so neither lane can lose twice in a row at one
bank. A grant is for one cycle, and the bank mux select is the registered
grant.

3 Miss queue
============

Each lane has one miss queue, a first-in first-out list of tree numbers with
one entry for each tree at most, so ``TREES`` entries. A step that loses at S1
or S3 does not change its tree's state. Its tree number enters the queue and
the tree waits. At S0 a non-empty queue has priority over the round-robin
order, and the round-robin pointer does not advance in a replay cycle. A
replayed step starts again at S0, so a level-5 step that lost the leaf bank
reads its node again.

The lane keeps two accumulators, one for each slot, so that trees of the next
document can start while the last trees of the previous one drain. When all
``TREES`` trees of a document have resolved level 5, its score is ready. The
tile's score output returns the scores of both lanes in document order and
releases the slot with each score.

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
