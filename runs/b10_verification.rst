.. ==========================================================================
.. b10_verification.rst  Bench and proof closure on the release 1.4 design
.. ==========================================================================

=====================================================================
Runs B10 to R14: verification closure on the design of release 1.4
=====================================================================

1 Scope
=======

Release 1.5 keeps the design of release 1.4 (commit 661903b, runs R11 and
R12) and closes the gaps that release lists in its bench and its proofs. The
RTL, constraints, floorplans and flow do not change, ``REVISION`` stays
0x00010400, and the netlists and GDS of both levels rebuilt from a clean
clone must equal run R12's by SHA-256. The testbench may gain cases, checks,
coverage points and runs. No case, check or coverage point of release 1.4 is
removed or weakened, ``params.hex`` does not change, and the mutant draws
keep their settings.

The gaps are these:

* tile mutant survivors 13, 25, 27 and 31, and top survivors 0, 93 and 99,
* a read lost by an SRAM clock gate, which the bench cannot tell from a read
  of the same store word (design review finding G5),
* the lost-flag proof, undecided since the proofs read the clock gates
  (finding K1), so that ``make proof`` fails,
* the bench's models of the ICGx1 and ICGx4 cells, checked against the
  Liberty latch by simulation only.

2 Test plan
===========

2.1 Where checks can look
-------------------------

The sign-off command's bench drives and reads the top's ports only. It may
not look inside the design, and a mutant counts as caught only when one of
its runs fails or hangs. Conditions inside a tile are therefore counted by a
second run of the same bench, with monitors bound into the design's modules
(``tb/gbdt_monitors.sv``). That run, the monitored bench, repeats every run
of the sign-off bench's list from ``designs/gbdt_scorer.json`` on the RTL,
prints one line for each coverage point and instance with its count, and
fails when a monitor's assertion fails, when a run does not end in
``BENCH PASS``, or when a coverage point named as required has a count of
zero in every run. It is a project check (``make check-bench-monitors``),
part of ``make ci`` and of ``make signoff``.

2.2 Coverage points
-------------------

The coverage points below are counted for every instance that the table
names. Each one counts the condition that its case is made to reach, so a
later change that stops reaching it shows as a zero.

.. table::

   ======  =====================================================  ============================  ==========
   Point   Condition in one cycle                                 Instances                     For
   ======  =====================================================  ============================  ==========
   Q2      a miss queue takes a push into its second entry: the   each lane of each tile (16)   top 93, 99
           S1 loser lands at entry 1 (``push_second`` with
           ``kept + push_first`` equal to 1)
   Q2D     as Q2, with the S3 loser pushed in the same cycle      each lane of each tile (16)   top 93, 99
   Q2N     as Q2, with entry 1 holding a tree other than the S1   each lane of each tile (16)   top 93
           loser, so that a lost write changes the entry
   F1L     lane A fills slot 1 of a cache group while lane B      each tile (8)                 tile 27
           holds a document in its own slot 1
   F1R     a tree of lane B reads its slot 1 cache byte after     each tile (8)                 tile 27
           lane A filled that byte's node for slot 1 and before
           lane B's own next slot 1 fill of it
   SW      a feature store read of the same word as that          each store of each tile (16)  finding G5
           port's previous read, with no write to the word in
           between
   ======  =====================================================  ============================  ==========

Q2N must be reached in tile 0 lane A, where top survivor 93 sits, and Q2,
Q2D and SW in every instance that the table lists. F1L must be reached in
tile 0, the instance of the tile's draw. F1R is the only condition in which
tile survivor 27 can change a value. It is unreachable by the argument of
section 2.4, and it is counted so that a run that reaches it shows.

2.3 SRAM clock monitor
----------------------

Bound into the feature store, the node and leaf SRAM wrappers of every tile,
the monitor checks each macro clock pin at every edge of the ungated
``clk`` while ``scan_en`` was low before the edge. The pin must rise at the
edge exactly when the macro's own access input (``ce_in``, ``ren_in`` or
``wen_in``) was high before it. The rises are counted and compared at the
following falling edge, since the cell model raises the pin in the edge's
own time step. A read lost by its gate is then seen whether or not the word
is the one the port read last. This is the RTL counterpart of the SRAM clock
check on the gated netlist (``check-sram-clocks``), which remains.

The monitor is seen to fail on copies of the RTL made by
``scripts/drop_gate_access.py``, which hold one gate of one instance shut
for exactly one access:

* the read gate of tile 0's feature store A, at the first read after the
  workload's first document of the word that the port read last, with no
  write to that word in between (the hidden case of finding G5),
* the leaf bank gate of tile 0, at the first access after the workload's
  first document, whatever its word.

The monitored bench must fail on both copies. The sign-off bench's runs are
also run on both, to record whether they see the lost access. They cannot
see the first, since the word returned is the right one.

2.4 Cases for the sign-off bench
--------------------------------

The sign-off bench has eight runs and may have twelve. Every run, old and
new, is timed, and all runs together must stay under 25 s on an idle
machine. A figure over that is listed with its cause. New runs go into the
run lists of both levels' design files, which stay identical, since the
tile's draw runs the tile's list.

**Double pushes (top 93).** The mutant loses the S1 loser's write into
entry 1 of tile 0 lane A's miss queue. A new run (``+test=queues``) loads a
model whose cold nodes are placed so that both lanes of every tile meet at
the same node bank and at the leaf bank in the same cycles, and sends pool
documents back to back. A lane that loses the leaf bank at S3 and a node
bank at S1 in one cycle with an empty queue, or a node bank with two trees
queued and one replayed, pushes into entry 1. The mutant then replays the
tree that entry 1 held before (point Q2N), loses the S1 loser, and the run
fails on a score or hangs. The sign-off command's own draw confirms the
kill.

**Top 99 changes no value.** The mutant writes the S1 loser into entry 1 of
tile 1 lane B's queue also when the loser belongs in entry 0. The queue's
count then stays at one, so entry 1 is never read before a later push or
shift writes it. It goes to the proofs (section 2.5), and Q2 stays a
coverage point for it.

**Cache slot overlap (tile 27).** The mutant lets lane A's fill of slot 1
write lane B's slot 1 cache bytes of trees 8 to 11. Lane B reads a tree's
cache bytes only in the last cycle in which the tree is idle with its slot's
document pending, since the hot tier registers its compare in every cycle
and the lane takes the level-2 address in the next state. Documents enter
slots in the order A0, B0, A1, B1, and the top admits a document only when
its slot is free in every tile, that is, when the score of the slot's
previous document has left the score FIFOs, which pop in order
(*Rotala-GBDT scorer: specification*, section 3.2). Let document n go to
lane A slot 1. Its admission needs the pop of document n - 4, so document n
- 5 (lane B slot 0) has popped, and every lane B tree has added its leaf to
it and moved to slot 1. Document n - 3 (lane B slot 1) was complete before
document n - 2 was admitted, since a short document is padded and a long
one cut before the next one starts. Each lane B tree therefore reads its
slot 1 bytes one cycle after the later of its leaf of document n - 5 and
the last beat of document n - 3, before document n's first beat. Lane B's
next slot 1 document, n + 1, is filled in full before its last beat makes
it pending, and after a core reset every tree starts in slot 0. So F1R is
unreachable and no case can kill 27: lane A's fill reaches lane B while its
slot 1 document still walks (point F1L), but never before a read. 27 needs
a proof of the tile under the admission order, with that order proved of
the stream input and score collection. If that proof does not close in
this release, 27 stays a listed survivor with this argument.

**Lost read of a shared word (G5).** Covered by the monitor of section 2.3
and the coverage point SW, not by a case of the sign-off bench, since a read
of the same word that a gate loses changes no port.

2.5 Proofs
----------

Each survivor below gets a proof that a copy of the RTL with the mutation
applied has outputs equal to the design's in every cycle from reset, under
the inputs that the specification allows. The unit proved is the smallest
for which equal outputs of the unit imply equal outputs of the tile. Each
proof has a task on a mutant that changes a value, which must fail.

.. table::

   ========  =============================================  ===============================  ================================
   Survivor  Mutation                                       Unit                             Task that must fail
   ========  =============================================  ===============================  ================================
   tile 13   the store macro's read enable stuck at 1       feature store, ``scan_en`` low   a change that reads a wrong word
   tile 25   byte isolation of node 23's feature byte       feature input and cache          a byte dropped from the fill
             always on
   tile 31   slot document flag set at every load of the    walk lane                        a flag that a lane output reads
             slot's registers                                                                changed
   top 0     tree 11's S1 loss out of its lost flag         walk lane (lost-flag proof)      tree 11's lost flag held high
   top 99    the S1 loser also written into entry 1 when    miss queue                       top 93, entry 1's write lost
             it belongs in entry 0
   ========  =============================================  ===============================  ================================

An assumption on a unit's inputs is allowed only where it is a rule of the
specification or is itself proved where the input is made, and each is
listed with its proof. The miss queue proof takes the occupancy bound from
the occupancy proof and pops whenever the head is valid, as the lane's
replay select does. The walk lane proof of 31 needs that a document is
written only into a free slot and a score released only when ready, and
each is either proved of the unit that makes it or written down as an
assumption of the specification with the monitored bench asserting it.

Survivor 13 differs from the design only while ``scan_en`` is high: the
store's read gate then passes every edge, and the mutant's macro reads a
word at each, where the design's macro model gives an unknown word. Its
proof covers functional operation, and the scan difference is listed.

The proofs run with one clock, by a method proved once: an ICG cell with
its flops equals flops with a clock enable (``ENA | SE``) on the ungated
clock, when the enables and the unit's other inputs, ``rst_n`` among them,
change only after a rising edge and settle before the next one, the
condition that the clock gating checks time. The rewrite covers the
macros' clock pins behind the ICGx4 cells as well as flops, and a flop with
a synchronous reset behind a gate resets only when the gate passes, which
is the design's behaviour, since the gates in front of reset flops open in
reset. Each proof's design is rewritten that way before it is proved, the
rewrite is checked on the design against the multiclock original, and it
is seen to fail on a wrong rewrite. The bench's models of ICGx1 and ICGx4
are checked against the latch built from the Liberty over every order of
enable and clock changes within a cycle under the same condition, and the
check is seen to fail on a model that samples the enable after the edge.

2.6 Review
----------

The plan was read by a reader who had no part in it before any case was
written. Its twelve findings are rows L1 to L12 of the design review table,
and the plan above is the one after their fixes.

2.7 Figures
-----------

Recorded beside release 1.4's: mutants caught in each draw with each
survivor left and its reason, line and branch coverage at both levels, each
coverage point's counts, bench time of the tile's and the top's runs, and
each ``make proof`` task with its result and time.

3 Double pushes (run B10)
=========================

The ``queues`` run loads a model in which every tree walks one of two
record chains. Both chains hold their levels 2 to 4 in node bank 0. Chain
0's level-5 record is in bank 0 and chain 1's in bank 3, and each tree's
root picks the chain from the document, so 262 of the 1,024 walks of the 64
pool documents take chain 1. All tiles share the placement and so run in
step, and their level-5 splits and leaves differ. With both lanes on bank 0,
a replayed step keeps meeting its lane's losing turn. When the other lane
issues a chain 1 step at level 5 in bank 3, the waiting step wins bank 0,
and two cycles later both lanes' level-5 steps ask for the leaf bank. Lane A
then loses the leaf bank and bank 0 in one cycle, and both trees enter its
queue, the S1 loser into entry 1.

The run sends the 64 documents back to back and checks every score against
the model. It also fails when no result comes for 2,000 cycles, so that a
tree lost from a queue stops the run at once rather than at the watchdog.
That limit is the bench's choice. The case generator keeps every earlier
case file and ``params.hex`` byte for byte.

In each tile, lane A pushes into entry 1 eleven times in the run, ten of
them over another tree (Q2N), and lane B seven times. The first in tile 0
lane A comes 715 cycles after the first document's beat 0. Every push into
entry 1 is a double push (Q2 equals Q2D in every lane), so the case of a
queue that holds two trees when a node loss arrives is not made. The run
simulates 13.4 us, a 9.4 us model load and 64 documents, in 0.72 to 0.76 s.

Top survivor 93 now fails the ``queues`` run on the stall check, and the
same failure was seen with the mutation applied by hand. No mutant that
release 1.4's draws caught escapes, and coverage is unchanged, as below
(the sign-off command's mutant and coverage checks at both levels on this
bench, on a machine loaded by other runs).

.. table::

   =========  ===============  ===================  ====================  ==================  ==================
   Draw       All (of 30)      Control (of 20)      Survivors             Lines               Branches
   =========  ===============  ===================  ====================  ==================  ==================
   Top, R12   29               18                   0, 93, 99             99.53%              97.54%
   Top, B10   29               19                   0, 99                 99.53% (634/637)    97.54% (238/244)
   Tile, R12  26               20                   13, 25, 27, 31        98.91%              95.97%
   Tile, B10  26               20                   13, 25, 27, 31        98.91% (272/275)    95.97% (119/124)
   =========  ===============  ===================  ====================  ==================  ==================

The nine runs took 24.0 to 26.3 s together in three passes on a machine
with a load of about 5.5 from other runs, and the eight runs of release 1.4
alone 23.3 to 25.5 s. The figure under the sign-off command comes from run
R13 (section 7).

4 Monitored runs (run C4)
=========================

The monitored runs (``make check-bench-monitors``) built the bench with
``tb/gbdt_monitors.sv`` and ran its nine runs on four cores in 37.7 s. All
passed, the SRAM clock monitor checked each of the 72 macro clock pins at
566,576 ``clk`` edges with no fault, and every point that must be reached
was. The totals over the runs are below.

.. table::

   ========  ================================================  =====================================
   Point     Instances                                         Total over the nine runs
   ========  ================================================  =====================================
   Q2        each lane of each tile                            7 to 16; 11 in tile 0 lane A
   Q2D       each lane of each tile                            7 to 16; 11 in tile 0 lane A
   Q2N       each lane of each tile                            7 to 15; 10 in tile 0 lane A
   F1L       each tile                                         1,488 to 7,715; 7,715 in tile 0
   F1R       each tile                                         0 in every tile
   SW        each feature store                                2,873 to 4,568
   WRITES    each lane (documents written, slot rule held)     1,311 and 1,329
   RELEASES  each lane (scores released, slot rule held)       1,270 to 1,317
   ========  ================================================  =====================================

Before the ``queues`` run, Q2 and Q2D were zero in seven lanes, tile 0 lane
A among them, and the check failed on them. Run on ``workload`` alone it
fails on Q2 in all 16 lanes, and with a limit of 1 s on a time-out.

The two fault copies of ``make check-bench-monitors-faults`` each lose one
read of one instance. The monitored runs fail on both, in every run, on
the SRAM clock monitor at the right pin. The sign-off bench's runs pass on
the store copy, as expected, since the word returned is the right one. On
the leaf bank copy they fail in seven of the eight runs of release 1.4's
list, and ``core_reset`` passes, because its lost read was of word 0. In
runs R13 and R14, with nine runs, ``queues`` passes on it too. The slot
rules were seen to fail on two more copies, one that keeps a slot's
document after its release (a document written into a full slot) and one
whose score output releases in every cycle (a score released before it is
ready).

The monitored runs take 37.7 s against about 6 s for the same runs in the
sign-off command's build, since the simulator's build runs in four states.
``framing`` alone takes 35 s of it. A clock fault stops its run at once, so
that run prints no counts.

5 Proofs (run Q1)
=================

``make proof`` at commit f8611fe, one task at a time from an empty build
folder, took 5 min 42 s, and every task ended as expected. Survivor 27's
parts joined it at commit aaf5d81 (section 6). The tasks and their wall
times are below. A task that must fail is marked so.

.. table::

   ==============================  ==================================================  ======================  ========
   Task                            Checks                                              Result                  Time (s)
   ==============================  ==================================================  ======================  ========
   ``icg_model-simulation``        bench models against the Liberty latch over every   equal                   0
                                   order of enable and clock changes
   ``icg_model-latch``             the proofs' latch model, the same orders            equal                   1
   ``icg_model-early_enable``      an enable ahead of the edge in its time step        differs, as it must     0
   ``icg_model-late_sample``       a model that takes the enable after the edge        differs, as it must     1
   ``icg_model-high_latch``        a latch open while CLK is high                      differs, as it must     1
   ``clock_gate_flop-prove``       gated flop equals enabled flop on one clock         proved                  0
   ``clock_gate_flop-high_latch``  the same with a latch open while CLK is high        fails, as it must       1
   ``clock_gate_flop-ena_only``    the same with ENA alone as the enable               fails, as it must       1
   ``gated_flops-cosim``           lane against its rewrite, random cycles             equal                   1
   ``gated_flops-rotate``          each gate's flops on the next gate's enable         differs, as it must     0
   ``gated_flops-drop``            one flop left without its gate                      fails, as it must       0
   ``miss_queue_depth-bound``      occupancy bound                                     proved (PDR)            6
   ``miss_queue_depth-tight``      the same with a bound of zero                       fails, as it must       5
   ``miss_queue_reach-2``          random legal traffic reaches two trees              reached                 0
   ``miss_queue_reach-1``          the same with one entry                             fails, as it must       0
   ``store_read-prove``            store read mask survivor of release 1.0             proved                  10
   ``store_read-any_data``         the same without the read data rule                 fails, as it must       6
   ``lost_flag-prove``             top survivor 0 changes no output of the lane        proved                  11
   ``lost_flag-differ``            tree 11 waits in the lane, in flight in the copy    reached at step 17      10
   ``lost_flag-stuck``             lost flag held high                                 fails, as it must       3
   ``survivor_store-prove``        tile survivor 13, ``scan_en`` low                   proved (PDR)            1
   ``survivor_store-scan``         the same with ``scan_en`` free                      fails, as it must       1
   ``survivor_store-low``          read enable tied low                                fails, as it must       1
   ``survivor_fill-prove``         tile survivor 25, feature input outputs             proved (PDR)            9
   ``survivor_fill-cache``         caches fed bytes equal where they fill              proved                  97
   ``survivor_fill-dropped``       node 23's byte dropped                              fails, as it must       4
   ``survivor_fill-any_byte``      cache bytes free                                    fails, as it must       7
   ``survivor_present-prove``      tile survivor 31, lane B and score output           proved                  22
   ``survivor_present-absent``     slot 0's flag never set                             fails, as it must       5
   ``queue_entry-prove``           top survivor 99, miss queue                         proved (PDR)            1
   ``queue_entry-changed``         survivor 93's change of entry 1                     fails, as it must       2
   ==============================  ==================================================  ======================  ========

The proofs of the lane run on one clock, by the method of *Rotala-GBDT tile:
walk lane and miss queue*, section 6: each clock gate with its flops is
proved once equal to flops with a clock enable, and every harness is
rewritten that way before it is proved. On the multiclock model the
lost-flag proof did not close in 30 minutes (run R11) and the store-read
proof took 1,187 s. The lost-flag harness now assumes that no push finds
the queue full, which the occupancy proof shows under the top's load rule,
since free grants overflow the queue and the earlier harness could not have
closed.

Each survivor proof covers the smallest unit whose equal outputs give equal
outputs of the tile. Survivor 13 is proved for functional operation alone.
In scan shift its macro reads a word at every edge, where the design's
macro gives an unknown word, and the store's output is captured, so the
survivor does differ there. Survivor 31's proof assumes that a document is
written only into a free slot (*Rotala-GBDT scorer: interface*, section
3.2), which the monitored runs assert in every lane, and takes the queue
bound from the occupancy proof. Survivor 99's proof takes the same bound,
and pops whenever the head is valid, as the lane's replay select does.
Without the bound it fails.

6 Survivor 27 (run Q2)
======================

No case can kill tile survivor 27 (section 2.4), so it was answered by a
proof in parts, recorded in *Rotala-GBDT tile: proof of survivor 27 (slot
1)*: the lane's steps, two lanes whose level-2 entries differ only outside
``TREE_HOT``, no compare of a byte that lane A's fill wrote, equal entries
from both caches, admission into free slots at the stream input, and the
tiles' port order and admission with the tiles cut out. All 14 tasks ended
as expected, in 321 s one at a time, and each task that must fail was seen
to fail.

The proof rests on an assumption that is not proved: the split features
stay stable while a document is in progress at a tile. The top accepts a
model access only while drained with ``CTRL.enable`` clear, and a new
document needs a later ``CTRL`` write across both clocks, but no proof
bounds that time against the 8 cycles of a model write. Survivor 27 is
therefore listed as answered by a proof that rests on that rule, and not as
proved outright.

7 Release runs
==============

Run R13 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff`` in a clean clone of 2963859, on 15 cores. ``make signoff`` ended
with exit 0 in 60.3 minutes and ``make handoff`` with exit 0 in 1.1
minutes. Both levels gave SIGNOFF PASS (28 and 29 checks, the record
written), and every project check passed, the monitored runs and their two
fault copies included. The record came out equal to release 1.4's
``runs/signoff.csv``, since the figures it holds do not depend on the bench.
The tile's draw left survivors 13, 25, 27 and 31, and the top's 0 and 99.
The nine runs took 26.8 s at the tile and 24.4 s at the top, beside the
sign-off command's other checks, and 20.8 s and 25.0 s when run alone on an
idle machine (run B11).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 762 s
   SIGNOFF PASS gbdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 861 s
   SIGNOFF PASS gbdt_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   bench monitors pass
   check-bench-monitors-faults: sign-off bench runs on store_a_same_word: bench runs without monitors pass
   flat timing PASS
   flat clock PASS

The netlists and DEFs of both levels equal run R12's by SHA-256. The GDS
files differ from R12's in 1,344 bytes of the tile's and 1,218 of the
top's, all of them in the date words that the stream writer puts
into the library header and into every structure. With those cleared
(``scripts/gds_digest.py``, seen to give another digest for a copy with one
bit changed and to fail on a cut file) both equal R12's. Run R14's files
compare the same way. The sums are below, where a GDS marked as dates
differs in its date words alone.

.. table::

   ========================  ================================================================  ========
   File                      SHA-256 of run R12                                                R13, R14
   ========================  ================================================================  ========
   gbdt_tile/synth.v         fc49e0597487b57b0877a57aae421eb3c2e64f8ff0b6b5dc9f16da82deff0c16  equal
   gbdt_tile/final.v         a3fbc9ba00b117f18cc8fdfee6df5a90aad980e4747fbb30d3a4dca74126251e  equal
   gbdt_tile/final.def       414af08e6531998adc640029de1b9fe763a78961d32f674a3b983c01ce0956a9  equal
   gbdt_scorer/synth.v       bb34099818d973693188098dc1cf8f1888a0b379e0e88eb5c7c53e4883f778c2  equal
   gbdt_scorer/final.v       c11de6b329fc529135f03f41045220ff9cd6efc80170a2cb1350d86ad0fd41be  equal
   gbdt_scorer/final.def     d76a0cc38518c39d40aff8df723cc774f88ec5eaa13b7bcb27f344e3a1c0b5ba  equal
   gbdt_tile/final.gds       2bbf27220633f20b9caf5235313c13f9d1a8b608efd2dd0dee2587c4a10ae265  dates
   gbdt_scorer/final.gds     5490282bedd5325b4900fd8eedc8a1b1fc9c43eb0036def790883735398ddde3  dates
   ========================  ================================================================  ========

.. table::

   ========================  ================================================================  ========
   GDS, time stamps cleared  Digest of run R12                                                 R13, R14
   ========================  ================================================================  ========
   gbdt_tile/final.gds       4f8986fdc2dabdd537ba20089b5ac5b1a1b292d84b38aa5b645cc8c0b2a40d93  equal
   gbdt_scorer/final.gds     2d8ef7ed43760fac1977c66f7549bf59fd5d08a8c36e36923ce4bd8dff97b511  equal
   ========================  ================================================================  ========

Run R14 is ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and
``make proof``, in that order, in a clean clone of 1ae1c30, which adds the
documents and ``scripts/gds_digest.py`` to R13's commit. ``make signoff``
ended with exit 0 in 56.7 minutes and ``make handoff`` with exit 0 in 1.2
minutes. Both levels gave SIGNOFF PASS under the release bars with the
record matching, and every project check passed. The draws and coverage
equal R13's. The nine runs took 26.3 s at the tile and 22.8 s at the top,
with a CI run beside them for the first 17 minutes. ``make proof`` then
ended with exit 0 in 9 min 22 s, all 45 tasks as expected, the times
within a few seconds of runs Q1 and Q2 (the longest, ``slot_admission-open``,
91 s, and ``survivor_fill-cache``, 72 s).

.. code-block:: text

   SIGNOFF PASS gbdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sram clocks pass
   bench monitors pass
   check-bench-monitors-faults: sign-off bench runs on store_a_same_word: bench runs without monitors pass
   check-bench-monitors-faults: sign-off bench runs on leaf_read: bench runs without monitors FAIL: 7 of 9 runs failed
   flat timing PASS
   flat clock PASS

CI (``.ci/run`` with an empty ``HOME``) passed on 1ae1c30 in 17.4 minutes.

8 Left open
===========

- Tile survivor 27's proof rests on the rule that the split features stay
  stable while a document is in progress at a tile, which no proof covers
  (section 6).
- The bench time is over the 25 s asked in three of the six measurements
  (26.8 and 26.3 s at the tile in R13 and R14, 25.0 s at the top in B11),
  and under the specification's 40 s in all. ``framing`` takes 6 to 9 s of
  it, and the figures move by several seconds with the machine's load. The
  ``queues`` run adds 0.7 s.
- Tile survivor 13 is proved for functional operation only. In scan shift
  its macro reads a word at every edge, which the design's does not.
- The ``queues`` run makes only double pushes, so a queue that holds two
  trees when a node loss arrives is not made, and survivor 93's kill rests
  on the bench's stall limit of 2,000 cycles, not on a wrong score.
- The proofs of survivors 31 and 99 and the lost-flag proof take the
  occupancy bound, which holds under the top's rule that a model access
  never meets a lane request. Survivor 31's also takes the free-slot rule,
  which the monitored runs assert but no proof covers at the top.
- The monitored runs take 38 s, six times the sign-off build's time for the
  same runs, and a clock fault stops its run without counts.
- The GDS files of a rebuild differ from release 1.4's in their date words,
  so they are compared with those cleared.
- Carried from release 1.4: the fabric inputs keep +4.4 ps of setup and
  +4.1 ps of hold at the top and +0.9 ps of setup in flat timing, skew in a
  tile is 47.5 ps against 50, and the fix-in-metal stages are out of the
  tree and untried on a fix that needs a spare flop. This release moves
  none of them.
