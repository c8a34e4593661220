.. ==========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==========================================================================

=========================================
Rotala-GBDT scorer: design review record
=========================================

1 Scope
=======

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every fault below was shown with a
failing case, and the plan was changed before the RTL. Rows P1 to P4 come from
a second reading of the plan, and rows M1 to M3 from the model check of the
replay protocol (*Rotala-GBDT tile: walk lane and miss queue*, section 5).
Rows H0 to H2 come from a reading of the signed-off build as a hand-off,
and rows V1 to V7 from the mutants that survived the testbench at RTL freeze
and from its run time. All were answered after RTL freeze, and none changed
the RTL. Rows D1 to D8 come from a reading of the plan of release 1.1 (spare
cells, decap and the ``REVISION`` register) by a reader who had no part in
it, and rows H3 and H4 from the review of release 1.0 as a hand-off. Rows E1
to E8 come from a reading of the plan of release 1.2 (the fix in metal alone
on the top of release 1.1, *Rotala-GBDT scorer: specification*, section 4.4)
by a reader who had no part in it, before the patch was laid out. Rows G1
to G8 come from a reading of the plan of release 1.3 (a clock gate on each
SRAM clock pin of the tile, section 5.4 of *Rotala-GBDT scorer:
specification*) by a reader who had no part in it, before the RTL changed.
Rows K1 to K9 come from a reading of the plan of release 1.4 (the miss
queue at its proven depth and the cuts of logic power, *Runs T20 to R12:
logic power recovery, release 1.4*, section 2) by a reader who had no part
in it, before the RTL changed. Rows L1 to L12 come from a reading of the
test plan of release 1.5 (*Runs B10 to R14: verification closure on the
design of release 1.4*, section 2) by a reader who had no part in it, before
any case was written. Rows N1 to N11 come from a reading of the path table
and the plan of release 2.0 (the 1200 MHz grade, *Runs F4 to R16: the 1200
MHz speed grade*, sections 2 to 4) by a reader who had no part in it, before
the RTL changed. Rows T1 to T12 come from a reading of the plan of the tall
derivative top (*Rotala-GBDT scorer: specification*, section 4.5) against
its requirements by a reader who had no part in it, before any layout of
the derivative.

The testbench runs named in the last column are those of the top-level
testbench (``+test=NAME``). The reset simulation and the broadcast latency
trace are the project's own checks (``make checks``). A check marked as
planned does not exist yet.

2 Findings
==========

The findings, their fixes and the checks that cover them are listed below.

.. table::

   ====  ========  ==========================================================  ============================================================  ============================================
   Row   Severity  Failing case                                                Fix                                                           Covered by
   ====  ========  ==========================================================  ============================================================  ============================================
   R1    critical  Leaf reads issued as walk steps fill all 80 lane cycles     Level-5 record reads the leaf bank in the feature stage,      ``workload`` (cycles per document), ``worst``,
                   (64 node and 16 leaf steps), so any conflict pushes the     taking no issue slot; a leaf conflict replays the step        pipeline model check
                   interval past 40 cycles
   R2    major     Clearing ``enable`` with documents walking lets a model     ``drained`` status; model accesses only with ``enable``       ``load``
                   write land mid-walk, and scores mix two models              clear and ``drained`` set, else ``apb_pslverr``
   R3    critical  A core reset or one early ``tlast`` shifts every later      Documents end at ``tlast``, short ones padded and long ones   ``framing``, ``core_reset``
                   document, and a registered ready takes a beat in reset      truncated, both flagged; ready falls with ``rst_n``
   R4    major     Registers behind a clock gate closed by reset-cleared       The gate wrapper opens while its domain is in reset; valid    four-state reset simulation,
                   logic miss their synchronous reset                          bits and control state sit in ungated flops                   random-start runs of the sign-off command
   R5    minor     A beat could wait in the fabric input register under        Admission is decided before beat 0 is taken                   ``backpressure``, broadcast latency script
                   ``m_axis_`` back pressure, against the fixed latency                                                                      on the netlists
   R6    major     A 105 x 100 um tile at 53% cannot hold 5,300 scan flops     Tile 112 x 106 um, die about 532 x 242 um                     placed utilization, first synthesis count
   R7    major     A 1.0% tile and 1.5% top split of IR drop fails at the      0.5% tile and 2.0% top; bumps at most 40 um apart             sign-off ``ir``: tile 0.44% (T8), top 1.30% (S5)
                   top at about 2 W/mm2 with 50 um bumps
   R8    minor     Balancing the top's tree at the tile clock pins clocks      The top's tree meets the tiles' internal arrival; a return    flat clock check (F1, F2)
                   every tile register late and breaks hold at FF              station per column
   P1    major     ``rst_n`` alone clears the hot tier while the node banks    Hot tier and split-feature cache have no reset and their      ``core_reset``
                   keep their contents; scoring resumes with a broken model    gates stay closed in reset; ``rst_n`` also clears ``enable``
   P2    major     The balanced tree's insertion delay (about 300 ps)          None needed: the budgets count from the mean clock arrival    routed top under sign-off (run S3),
                   leaves no time for the fabric outputs' 302 ps               at the port registers, so the insertion is common to both     flat timing (F1, F2)
                                                                               sides; an early tap would cut the inputs instead
   P3    major     A stale ``drained`` seen in ``pclk`` lets a model write     ``drained`` is computed in ``clk`` and each model access is   ``load`` (race with beat 0)
                   through after beat 0 of a new document was taken            accepted or refused there with its live value
   P4    major     The asynchronous reset reaches synchronous-reset flops at   One plain register resamples the synchronizer output and      ``core_reset``, ``both_resets``
                   different times, so a false result can leave                drives every core reset; only ``s_axis_tready`` uses the
                                                                               asynchronous clear
   M1    minor     One step can lose more than once in a row (node bank,       Accepted: losses are bounded by the score order, which lets   ``worst``, pipeline model check
                   then leaf bank, then node bank again)                       the other lane run at most two documents ahead
   M2    minor     A lost S3 step and a lost S1 step of one lane meet in one   The miss queue takes two entries a cycle, S3 first            pipeline model check
                   cycle
   M3    minor     A load request meets a lane request if admission opens      APB accesses are sequential, so ``enable`` is set only after  message model check
                   while a model access is still in flight                     the model access ends, and 32 beats outlast a tile write
   H0    minor     The outline is not held after RTL freeze, so a later run    Outline goals on ``die_area_um2`` in the limits of both       sign-off ``goals`` (T9, S6)
                   could grow the die and still sign off                       levels: tile 12,600 um2, top 138,000 um2
   H1    major     ``scan_en`` is held by case analysis in both modes, so a    In ``shift`` ``scan_en`` is free and timed against ``clk``    sign-off ``slack`` in ``shift`` (T9, S6),
                   scan enable tree that settles after one shift period, or    at 40% of the shift period at both levels; the tile's views   flat timing in ``shift`` (F3)
                   misses hold at a tile's SE pins, signs off clean            carry its arcs; the top's crossing bounds start at registers
   H2    minor     No ECO stage: a miss found on the routed database can be    ``eco.tcl`` at each level times both modes at SS and FF on    runs E1, E2 (nothing to repair),
                   mended only by routing again                                extracted wires and repairs what is left, fill included       E3 (900 ps clock, 13 misses repaired)
   V1    minor     Tree 11's lost flag stuck at 0 (the S1 loss) changed no     None needed. Neither state is picked by round robin and both  lost-flag proof (``make proof``)
                   port in any bench run: the tree waits in flight instead of  are left by the replay, so the flag only names the state;
                   waiting for replay                                          the lane with the flag removed is proved equal to the lane
                                                                               at every output
   V2    minor     Miss queue entries 2 to 15 never hold a tree: the first     None in the frozen RTL. A queue never holds more than two     occupancy proof (``make proof``)
                   push at entry 5 and the second push at entries 14 and 15    trees, so entries 2 to 15 cost about 289 of the queue's 364
                   change no port                                              cells (56 of its 69 flops) in each lane, 578 a tile and
                                                                               about 4,600 in the scorer, from a synthesis of the queue
                                                                               alone
   V3    minor     The first stages of the core and APB reset synchronizers    The interface fixes the release edge of each reset and the    ``core_reset`` release sweep, ``apb_reset``
                   could release one edge early, because the interface gave    outcome of an access at it (section 7.3)                      first access as ``presetn`` rises
                   no exact release
   V4    minor     A hot pointer's bit 9 stuck at 0 changed no score, because  Trees 0 and 15 of every tile are moved above node address     ``load``
                   no model placed tree 0's level-2 nodes above address 511    512, and their old node words hold another tree's records
   V5    minor     The feature store read enable held high while ``scan_en``   None needed. In ``func`` the extra reads are idle-cycle       store-read proof (``make proof``)
                   is 1 changed no port                                        reads that the lane never uses, which is proved; in
                                                                               ``shift`` the store's output is undefined either way
   V6    minor     Bit 6 of the feature-byte select forced to 1 reads past     None. A four-state simulator gives an unknown byte there and  open, listed in run record B6
                   the 64-bit beat, which the bench's simulator wraps to the   fails the runs, but the sign-off command judges mutants in
                   same byte                                                   the two-state one only
   V7    major     The eight bench runs took 27 to 42 s against the sign-off   Model writes queued back to back on a 1.5 ns ``pclk``, the    bench table, run B6
                   command's 40 s, so a loaded machine timed out the bench     register hole sweep queued too, and no model load on the 10
                                                                               ns ``pclk``; every check stays
   D1    critical  The first decap rule, one cycle's charge from the decap     Decap sized by the supply's target impedance at the core      decap report of the route stage (T10,
                   alone at 5% droop, asks 127 pF in the tile and 334 pF in    clock: 20.3 pF in the tile, 53.1 pF in the top                S7, R4)
                   the top; every gap filled holds 48 pF and 225 pF
   D2    major     The decap rule leaves out the SRAMs, 93% of a tile's        Stated as an estimate: SRAM power rests on abstracts, and     specification section 7.5, integration
                   power, on the unsupported claim that they carry their own   their decoupling belongs to the macros that replace them      notes section 5
                   decoupling
   D3    major     The testbench's hole sweep still expects 0x018 to be        0x018 leaves the sweep, which now counts its accesses;        ``load``, ``core_reset``, ``apb_reset``
                   refused, so every run fails once ``REVISION`` answers       ``REVISION`` checked in value, refusal of writes and resets
   D4    major     Spare flops join the chain when every scan flop is          Stitching, the floorplan check of scan enables and the scan   ``check-floorplan-tile``, ``check-scan``,
                   stitched, fail the scan enable check and break the shift    shift simulation leave the spare flops out by name            ``check-spares``
                   simulation's flop count
   D5    major     1% of the cells at global placement is 0.93% of the final   The tile places 1.25% of the cells at global placement; the   ``check-spares`` on the final layouts
                   tile and 0.69% of the final top, since repair and the tree  top's lattice sets its count; the check counts on the final    (T10, S7, R4)
                   add cells later                                             layout
   D6    minor     The RVT XOR2's FF view has arcs its SS view lacks, so a     The groups take the LVT XOR2                                  ``check-spares`` (masters)
                   fix that used the spare would be timed wrongly at FF
   D7    minor     Nothing keeps a revision tie pair together: the unloaded    The 24 pairs are placed as one block beside the APB read      ``check-spares`` (pairs abut, beside the
                   cell stays where global placement leaves it, about 250 um   data registers, fixed and kept                                read data registers)
                   from its partner in the top
   D8    minor     The ECO stage removes every spacer cell before repair, the  The ECO stage removes only the plain fillers                   ECO forced on a scratch copy of the tile:
                   decap cells included                                                                                                       every decap cell kept
   H3    minor     The scorer's abstract obstructs M9 over its own supply      Each abstract's supply layer obstruction is cut clear of      ``check-handoff-lef`` (H3), failed on the
                   pins, and the tile's M6 likewise                            its supply pins                                               uncut abstracts
   H4    minor     A run stopped by process name can end a process of          Runs are stopped by the process ids of their own jobs         run record rule
                   another run on the same machine
   E1    major     The spare check asks every spare input on its tie net and   The check reads the patch script, checks each of its spare    ``check-spares`` on the patched top (run
                   every output open, so the patched top fails it on about 15  pins on the fix's net and every other spare pin tied or open  R5), failed on a patch with one net changed
                   pins
   E2    major     Routing the changed nets on M2 to M4 routes anew a changed  The kept wire of each changed net is held in the routing      sign-off ``frozen``: M5 to M9 and V4 to V8
                   net whose wire reaches M5 (``_05330_``, ``_05183_``), so    session, and taps join the new pins to it                     unchanged (run R5)
                   M5 and V4 change
   E3    minor     Tie-net wire left over the freed spare pins until after     Cut wire is pruned before the routing session                 routing session with no violation (run R5)
                   routing shuts the router out of those pins
   E4    major     The bench masks ``STATUS`` bit 1, so every test passes on   Checks of ``empty`` with a result held and in the cycle       ``backpressure``, ``core_reset``,
                   the release 1.1 netlist                                     after it is taken, reset values, a refused write and the new  ``apb_reset``, ``both_resets`` (run B8),
                                                                               ``REVISION`` word                                             failed on the RTL with ``empty`` inverted
   E5    minor     A cone comparison that counts scan pins finds every         Cones followed from D alone, as with ``scan_en`` at 0, with   ``cones-top`` (2 changed ends), sign-off
                   register changed, and equal leaves prove no equal logic     the equivalence check deciding                                ``equiv`` and ``rtl``
   E6    minor     The plan names no OAI21 pin, and with the INV on A1 the     Every pin named in the table of the specification, section    sign-off ``equiv`` and ``rtl``
                   patch computes the wrong function                           4.4
   E7    minor     ``_05349_`` (an AND3x1) gains a long branch, and            Slack reported through the patch after the stage              ``metal_paths.rpt``: +142.4 ps setup, +42.5
                   ``_03734_`` also drives the ``m_axis_tvalid`` port                                                                        ps hold at worst (run R5)
   E8    minor     The specification still gives one RTL change after the      Both written                                                  specification sections 4.4 and 9.4
                   freeze, and no fallback if M5 cannot be held
   G1    major     Each ICGx1 drives a 25 fF SRAM clock pin with no buffer:    The nine SRAM gates are ICGx4 cells behind a wrapper of       sign-off electrical, slack and clocks at the
                   357 ps slew at SS against the 320 ps limit, and the macro   their own (gbdt_sram_clock_gate), placed beside the pin,      tile (run T12)
                   clock 184 ps after the gate's CLK (85 ps through today's    with no buffer after them
                   BUFx4), which takes shift hold into u_store_a wen_in to
                   about -31 ps at FF
   G2    major     At the measured duties the macros alone draw 35.7 mW on     Power measured on the sustained stream at both levels;        sign-off power at both levels (runs P1, T12,
                   the stream, which leaves 4.3 mW for 5.75 mW of logic and    further cuts taken from the power report of the gated tile,   S9)
                   clock, so neither 40.0 mW a tile nor 330 mW at the top can  and a target still missed after three attempts listed as
                   be met by the gates alone                                   pending with its figure and cause
   G3    minor     The plan's 25.86 mW of clock-pin energy includes 0.15 mW    Figures restated in the specification, section 7.1            release 1.2's power over the stream (run P1)
                   of switching on the macro outputs (the nine pins draw
                   25.67 mW), and the top's own logic is 8.8 mW, not 8.5
   G4    minor     By the field rule of the interface, new base layers raise   None to the value: REVISION gives the release, and release    REVISION reads in every bench run and in
                   minor by one, so 1.1.1 would become 1.2.0 and not 1.3.0     number 1.2 went to the fix in metal, so minor steps from 1    gate simulation (params.hex from the model)
                                                                               to 3. The interface, section 5.5, says so
   G5    minor     A check that counted accesses only at gated edges would     The check counts each access at every ungated clk edge and    check-sram-clocks on the gated netlist, and
                   pass with a gate held shut, and a lost read now returns     each pin's edges separately, cycle by cycle; the hidden lost  on copies with one enable tied high and tied
                   the previous word, which two steps that share a store word  read is listed as a weakness of the bench                     low (run C3)
                   hide from the testbench
   G6    minor     The power targets stand as goals in each level's            None: the release asks for them there. The specification,     sign-off goals (runs T12, S9)
                   configuration, where the project could change them without  section 7.1, and the README state both figures
                   the lock comparison seeing it
   G7    minor     The plan updates no document: the specification still       Specification sections 5.2, 5.4, 7.1 and 9.4, the             the documents against run R6
                   lists six gates, and its power section and the README       interface's revision table, the README and this record
                   still give release 1.2's figures                            updated
   G8    note      An access can still pass at the edge after rst_n falls,     The gate's enable is the macro's own enable, so the edge and  check-sram-clocks over the whole workload
                   since the lanes' valid bits clear one edge later, so 'no    the access agree there too; that, not an idle reset, is why   run, reset included (run C3)
                   access in reset' is not exact                               the gate stays shut in reset
   K1    major     The occupancy, store-read and lost-flag proofs have not     The proofs read the gate wrapper and the ICG cell's model     make proof: the occupancy and store-read
                   elaborated since release 1.3 put clock gates in the walk    with multiclock on, so the gates' own enables are proved,     proofs and every task that must fail (T20);
                   lane and the miss queue (unknown module gbdt_clock_gate),   and the lanes' scan_en is tied low                            the lost-flag proof, on one clock (Q1)
                   so make proof fails and findings V1, V2 and V5 rest on no
                   proof
   K2    major     Nothing shows that a queue reaches two trees: a bounded     A simulation of the proof's harness with random legal lane    make proof: miss_queue_reach-2 and -1 (T20)
                   check from reset at one entry found no overflow in 34       traffic reaches two trees at cycle 73, and with one entry
                   cycles, and the first double loss needs a tree at level 5   the bound's assertion fails at cycle 72; both are tasks of
                                                                               make proof
   K3    major     The byte isolation of the cache fill lengthens the tile's   Kept in the same cycle: the cache gates now take 12 fill      sign-off slack at the tile, +45.7 ps at SS
                   worst path of release 1.3, the beat number into the cache   enables instead of 48, and the new worst path (beat number    (T20), and the top's minimum period
                   gates (+12.2 ps before the ECO stage in run R8)             to a cache byte) is measured
   K4    major     A gated return station's read data keeps its power-up       The read data gate is also open in reset, which clears the    load, core_reset; four-state reset
                   value, and the four columns are ORed, so the first read     register                                                      simulation (S16)
                   after power-up returns junk
   K5    major     Load stations enabled by the valid one stage downstream     Each load station's gate takes the valid at its own input:    load, core_reset, gate simulation (S16)
                   would capture a model access one cycle late, and a model    any load_valid at the root, the spine's four tiles' bits,
                   write would take the previous address                       the column's two
   K6    major     Moving the stream input's clock against the mean arrival    The growth did not recur: with release 1.3's tile views the   sign-off slack at the top in both modes
                   trades setup for hold; in run S10 the fabric inputs had     gated branches sit one level deeper and the mean arrival      (S16)
                   -3.1 ps of setup and +3.2 ps of hold, a window of 0.1 ps    moved by 2 ps; S10 was laid out on tile views whose
                   against 28 ps in release 1.3                                insertion was 57 ps longer. Setup and hold at the fabric
                                                                               inputs are reported together
   K7    minor     The lane register gate opened by any resolved tree is open  The slot's gate opens with a document written, a leaf added   Clocked share of the lane tree registers,
                   whenever stage 5 is valid, 87% of cycles                    or a score released, and the tree slots' gate with a leaf     36.4% (T20)
                                                                               added
   K8    minor     One ICGx1 for each 24 cache flops is near the slew limit    One gate for each lane, slot and four trees (96 flops, 16     sign-off electrical and clocks at the tile
                   at SS, and 60 more gates cost about 50 uW                   gates a tile, 12 more than release 1.3), with the tree        (T20)
                                                                               builder's buffers behind each
   K9    minor     The plan's sum does not follow from its parts: 60% of 759   Estimate restated; the measured figures replace it            power table of run T20
                   uW is 455 uW, not 550
   L1    critical  Top survivor 99 changes no output: it writes the S1 loser   Survivor 99 is proved instead of tested: the queue with the   ``make proof``: queue_entry-prove, and
                   into entry 1 also when it belongs in entry 0, and the       mutation equals the design's under the occupancy bound, and   queue_entry-changed on survivor 93's change
                   count then stays at one, so no case can kill it             the same harness fails on survivor 93's change                (Q1)
   L2    major     The plan's argument for tile survivor 27 mislabels the      Restated from document n - 5 (lane B slot 0), whose pop       F1R zero in every tile (C4); survivor 27's
                   documents: the admission of document n needs the pop of n   comes before n's admission, and n - 3, complete before n - 2  proof in parts, resting on one rule not
                   - 4, so n - 3 (lane B slot 1) can still be walking          is admitted. No case can kill 27, and a proof is attempted    proved (Q2)
   L3    major     A new run in the top's run list alone is not run by the     Every new run goes into both levels' run lists, which stay    sign-off bench and mutants at both levels
                   tile's mutant draw, where survivor 27 sits                  identical                                                     (B10)
   L4    major     The 25 s asked counts every run, and two new runs at the    One new run of 0.7 s with a short model load, and every run   sign-off bench time at both levels (R13)
                   eight runs' average would pass it                           timed
   L5    major     The tile's draw mutates tile 0 alone, but F1L was to be     F1L must be reached in tile 0                                 monitored runs (C4)
                   reached in any tile
   L6    minor     A push into entry 1 is not lost visibly when entry 1        Point Q2N counts pushes into an entry 1 that holds another    monitored runs, Q2N 10 in tile 0 lane A
                   already holds that tree, so Q2 alone does not show that     tree, and must be reached in tile 0 lane A; the sign-off      (C4); survivor 93 caught by ``queues`` (B10)
                   survivor 93 can be killed                                   draw confirms the kill
   L7    minor     A read of the same address is not hidden when the word was  SW and the store fault copy count only words not written      monitored runs (C4)
                   written since the port's last read                          since the port's last read
   L8    minor     A counter in a copied wrapper drops one access in every     The copy compares its own path with the one named, so one     ``check-bench-monitors-faults`` (C4)
                   instance of the wrapper                                     instance loses one access
   L9    minor     The cell model raises the SRAM clock in the edge's own      Rises are counted and compared at the next falling edge, and  monitored runs, 72 pins, no fault on the RTL
                   time step, so a check at the rising edge sees the pin low   ``scan_en`` is taken before the edge                          and a fault on each copy (C4)
   L10   minor     Survivor 13's reason for scan was wrong: a capture does     Restated: in shift the mutant's macro reads a word at every   survivor_store-scan fails, as it must (Q1)
                   read the store's output                                     edge, where the design's model gives an unknown word
   L11   minor     The proof of survivor 31 needs that a document is written   The score output is part of the proved unit. The free-slot    survivor_present-prove (Q1); slot rules in
                   only into a free slot and a score released only when ready  rule of the interface is an assumption, asserted in every     the monitored runs, each seen to fail on a
                                                                               lane by the monitored runs                                    copy that breaks it (C4)
   L12   note      The single-clock method needs the unit's inputs, ``rst_n``  Stated in the walk lane document, section 6: the rewrite      ``make proof``: clock_gate_flop and
                   among them, to change only after rising edges, and a reset  runs before a reset is merged into its flop, and the SRAM     gated_flops tasks (Q1)
                   behind a gate to act only when the gate opens               macros stay outside the rewritten proofs
   N1    critical  With ready decided a cycle later from the port register,    No skid: tvalid and tlast stay the only late selects of       locked bench (B12), ``make check-fabric``
                   beat 0 of the next document is taken after a tlast while    ready, whose other inputs are register terms; the document    (C5)
                   its slot is busy, and its beat 1 is then stalled, which     state follows the port register and is brought up to date
                   the interface forbids                                       with the beat it holds, so the ports behave cycle for cycle
                                                                               as before
   N2    critical  A short document followed at once by the next needs up to   As N1: ready falls in the cycle after an early tlast, as      locked bench ``framing`` (B12), fabric bench
                   30 skid entries while it is padded                          before                                                        ``framing`` (C5)
   N3    major     enable falling in the cycle of beat 0 stalls beat 1 and     As N1, and idle reads the brought-up state                    locked bench (B12), ``make check-fabric``
                   pulses drained for a cycle                                                                                                (C5)
   N4    critical  With out_data loaded only while out_valid is clear, a       empty reads the whole output slice (out_valid or skid_valid)  locked bench ``load`` and reset runs (B12);
                   result waits in the skid entry with tvalid low, and                                                                       fabric bench ``output`` (C5)
                   STATUS.empty reads 1 with it inside
   N5    minor     The plan gave no flag equations; today's lose a result      out_valid and skid_valid follow the equations of the          fabric bench ``output``, ``mixed`` (C5)
                   that arrives in the cycle of a handshake                    finding, and m_axis_tready reaches out_valid alone
   N6    major     One gate after m_axis_tready is not shown to close in the   m_axis_tready has a plain port register for the taken count,  flat timing at 833 ps (F7), sign-off slack
                   263 ps window                                               so out_valid is its one gated endpoint                        at 1200 MHz
   N7    major     The revision rule gives the load outputs one budget of      Slacks after the revision computed before it; the load ports  budget revision at 1200 MHz (F6, F7)
                   about 520 ps, which would fail 55 load outputs with the     are budgeted apart as control and data, and the revision
                   tile alone                                                  script fails where a budget breaks the tile alone
   N8    major     Power at 943 ps of a netlist closed at 833 ps is not        Measured on each kept layout at both grades                   power of T21 and of the release (R15,
                   estimated, against 0.52 mW of margin                                                                                      R16)
   N9    minor     Before the revision the flow sees only the 1200 MHz tile    Every kept layout is signed off at both grades, timing        sign-off slack of ``gbdt_tile`` on each kept
                   budgets, which allow more inside than the locked 943 ps     included                                                      layout
                   ones
   N10   minor     Interface 3.3 would be wrong for a beat held in a skid      No skid (N1), so the broadcast latency and its wording stand  ``check-broadcast``, five edges at every
                                                                                                                                             tile
   N11   note      REVISION 0x00020000 breaks the field rule of the interface  The rule is restated: major and minor name the release that   locked bench reset-value check with the new
                   for the same design with new base layers                    laid out the base layers                                      ``params.hex`` (B12)
   T1    major     A tile of pair 1 sees 390 to 413 um of scan wire each way   The plan gives the wire's share for both scan pins at both    flat slack by tile interface at both grades
                   in three stretches with no row; scan_out at 943 ps is       grades; LVT buffers at both ends of each stretch; each tile   (``flat-interfaces-tall``, runs F8 and R17);
                   about 176 ps by estimate against the 133 ps that the        port's outside delay in all eight places is measured against  each port's outside delay against its budget
                   tile's budget leaves beside the top's port budget           its budget                                                    in every placement (``check-port-budgets``),
                                                                                                                                             scan ports over budget (open in
                                                                                                                                             ``signoff/pending``)
   T2    minor     The tree builder estimates the clock's two crossings of     Tile offset and the fabric window judged on the routed        clock check of the derivative at both grades
                   tile rows on M5, and routed on M7 they clock the tiles and  clock; a crossing that breaks either gets buffers at both     (``check-clock-tall-grades``),
                   stations about 9 ps earlier against the band                ends                                                          ``cts_ports.rpt``
   T3    minor     The fabric window at 833 ps was not derived; a shorter      Derivation in the plan from run R16's paths; the input        flat timing of the derivative at 833 ps,
                   tree buys only a tenth of its saving                        registers' latency within 30 ps of their reference's mean,    fabric inputs
                                                                               routed setup at least +19.9 ps with hold met
   T4    minor     The band's section east of the root carries the load bus    Every band section recounted from the unit places, a west     global route congestion of the derivative
                   and read-back to the loader, 425 wires or 52%, not 44%;     section added
                   APB has 83 wires
   T5    minor     The released hops quoted were not those of the placement    Figures copied from run R16's station report                  ``place_stations.rpt`` of the derivative
                   report
   T6    note      Clock wire lengths from the pin were misquoted (184 to 331  Corrected                                                     clock check of the derivative
                   um, released 493 um)
   T7    note      The row count read as 81 rows in all                        Reworded as 81 rows a strip, 243 in all                       floorplan log row area
   T8    note      The channel was said to carry no signals, though the east   The channel carries no cells, and the plan says what wires    outline check of the derivative
                   column's chains and trunk wires use it                      it takes
   T9    note      Fabric pins 14 um from the band's middle would face a tile  Pins within 11 um of the middle, inside the band              outline check of the derivative (pin sides),
                   row across the west margin                                                                                                pin table
   T10   note      About 60, not 64, M7 tracks are free in each 5.4 um beside  Corrected to about 2,670 over the tile rows                   global route M7 usage
                   the wide straps
   T11   note      The collection and root regions overlapped by 6 um          Collection at x 45 to 108                                     floorplan region log
   T12   note      The spare group count over three 24 um strips was not       At least five groups on each strip's lattice                  spare check of the derivative (``check-
                   stated; three groups a strip would leave cells beyond 40                                                                  spares-tall``)
                   um
   ====  ========  ==========================================================  ============================================================  ============================================
