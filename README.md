<!-- ======================================================================
     README.md  Rotala-GBDT scorer, status and use
     ====================================================================== -->

# Rotala-GBDT scorer

Rotala-GBDT is a quantized-leaf tree-ensemble scorer for a ranking
accelerator, in ASAP7 at 1.06 GHz, with a 1.2 GHz speed grade on the same
layout and a tall derivative of its top for a slot of about 1:2. It scores
a stream of documents (256 features of 8 bits and a 16-bit tag, 32 beats of a 64-bit AXI4-Stream) against
up to 128 trees of depth 6 and returns one int32 score for each document, in
arrival order, on a second AXI4-Stream. One scoring tile (`gbdt_tile`, 16
trees, two walk lanes, seven SRAM macros) is hardened once and placed eight
times under the top (`gbdt_scorer`), which broadcasts the features, sums the
eight partial scores and loads the model over APB on its own clock.

| Released top | Tall derivative |
|---|---|
| ![Routed top, run R15](doc/figures/gbdt_scorer_routed.png) | ![Routed tall derivative, run R17](doc/figures/gbdt_scorer_tall_routed.png) |

*Left, the routed top of release 2.0 (run R15): eight tiles in two rows, the
lower row flipped about the spine that holds the broadcast, reduction and
result logic, the fabric port on the west edge, APB and scan on the south
edge. Right, the tall derivative of release 2.1 (run R17):
the same tiles in four rows of two, each pair flipped about a spine of its
own, the band of top logic between the pairs with the fabric port at its
west end, and the trunks to both spines on M7 over the tiles. The power grid
is hidden in both.*

**Release 2.5.** Release 2.5 changes documents alone, on release 2.4's
design. The integration notes give the block's rate by reference to the
interface, which promises it only for the model placements that it names,
and the interface's table of meeting requests gives the outcome of an APB
access that meets `rst_n` as its section 7.1 does.

**Release 2.4.** Release 2.4 mends a scorer built with 13, 14 or 15
trees, which never returned a result. The walk lane's record clock gates and
the split-feature cache's gates each serve four trees, and a count that is
not a multiple of four left its last trees without a clocked register or a
stored byte. The last group now holds the trees that are left. The tree
count testbench runs at 12, 13, 14 and 15 trees (`make check-trees`). At 16
trees every group is full, so the synthesized netlists of both levels, and
the layouts, equal release 2.2's.

**Release 2.3.** Release 2.3 changes documents alone, on release 2.2's
design. A scan shift replaces the hot tier, which is written again after a
scan test, and ten rules of the interface that a reader had to guess are
stated where they are looked for (*Rotala-GBDT scorer: interface*, sections
1, 3, 5 and 7, and *Rotala-GBDT scorer: integration notes*, sections 3, 6
and 7).

**Release 2.2.** Release 2.2 passes the top's `TREES` to the eight tiles,
which took the package's 16 whatever the top was built with, and measures
every tile port against the tile's budgets in all eight placements of both
tops. A scorer built with 12 trees now ignores writes to the hot places of
trees 12 to 15, scores the 12-tree sum and takes a document every 32 cycles,
which a new testbench checks (`make check-trees`). The top's synthesis places
the hardened tile as its cell, built at 16 trees, so the synthesized
netlists of both tops, and their layouts, equal release 2.1's. The tile
port budgets do not hold in the delivered tops. Counted by top, grade, mode
and bound, 37 ports are over in at least one placement (`make
check-port-budgets`). They are open in `signoff/pending` and listed under
*Status* below, and flat timing across both levels bounds them.

**Release 2.1.** Release 2.1 adds a tall derivative of the top for a slot
of about 1:2 in width to height. It has release 2.0's RTL and synthesized
netlist (equal by SHA-256) and places the released tile as signed off, in
four rows of two, each pair facing an east-west spine of its own, with the
top's own logic in a band between the pairs. Only the top is laid out anew,
by the same scripts as the released top with an outline file of its own.
The die is 248.40 x 518.67 um (128,838 um2, 2.09:1) against the released
top's 544.32 x 252.45 um (137,414 um2). The derivative is signed off at
943 ps by `gbdt_scorer_tall` under its locked limits and at 833 ps by
`gbdt_scorer_tall_1200`. Release 2.0's four configurations are signed off
again on layouts equal to run R16's by SHA-256. `REVISION` still reads
2.0.0. Runs R17 and R18 from clean clones gave SIGNOFF PASS in all six
configurations, R18 under the release bars. At 943 ps the derivative draws 321.9 mW and at 833 ps
341.2 mW, against 330 and 373.6 mW. Its margins at 833 ps under sign-off are
thin, +3.0 ps of setup on the far tiles' scan inputs and +0.5 ps of hold
from `scan_en` in shift.

**Release 2.0.** Release 2.0 is a faster speed grade of the same scorer.
One layout of each level is closed at 833 ps (1.2 GHz) and signed off twice:
at the specification's 943 ps under the locked limits, and at 833 ps under
the configurations `gbdt_tile_1200` and `gbdt_scorer_1200`, whose limits are
the locked ones with the core clock at 833 ps, the fabric budgets at 542 ps
and the power goals scaled by 1200/1060. A path table of release 1.5's
layouts at 833 ps showed deep logic that synthesis had built for 943 ps,
which synthesis at 833 ps closes unchanged, and the top's fabric inputs.
There the RTL changed: `s_axis_tvalid` and `s_axis_tlast` are the only late
selects of ready, and `m_axis_tready` reaches one register, with the ports
behaving as before but for one idle cycle between results. The top's clock
tree, port buffers, fabric registers and hold cells are LVT, the tile's tree
is held to 35 ps of skew, and `REVISION` reads 2.0.0. Runs R15 and R16 from
clean clones gave SIGNOFF PASS in all four configurations. At 943 ps a tile
draws 39.56 mW and the top 322.3 mW against 40.0 and 330 mW; at
833 ps 41.89 and 341.7 mW against 45.3 and 373.6 mW.

**Release 1.5.** Release 1.5 closes the gaps that release 1.4 left in its
testbench and its proofs, on release 1.4's design: the RTL, constraints,
floorplans and flow are unchanged, `REVISION` still reads 1.4.0, and the
netlists of both levels rebuilt from a clean clone equal release 1.4's by
SHA-256, as do their DEFs and their GDS with the stream writer's time stamps
cleared. A new run of the testbench (`queues`) makes each lane's miss queue
take two trees in one cycle, which catches the top's survivor 93. Monitored
runs of the same testbench count conditions inside the tiles and check
every SRAM clock pin against its macro's access at every edge, which shows a
read lost by a gate even where it returns the right word. The lost-flag
proof is decided again, on one clock by a method proved once for the clock
gates, and proofs show that the survivors 13, 25 and 31 of the tile and 0
and 99 of the top change no output. Tile survivor 27 is answered by a proof
that rests on one rule not proved. `make proof` passes every task.

**Release 1.4.** Release 1.4 recovers logic power that idled on the
sustained stream or that the design never used, and `REVISION` reads 1.4.0.
Each miss queue keeps the two entries that its occupancy proof needs, where
it had 16. The split-feature cache fill passes a byte of the beat to its
selects only in a beat in which some node takes that byte, and the cache is
gated for each four trees. The lanes' document and tree slot registers and
the top's score FIFOs, return stations and load stations have clock gates
of their own. Both levels are laid out anew. On the sustained workload at
TT the tile draws 39.48 mW against its target of 40.0 mW, and the top 321.0
mW against 330 mW, in the first attempt. Run R11 from a clean clone gave
SIGNOFF PASS at both levels and passed the hand-off and every project check
but one, whose build missed a file and which passes on its database since
commit 7d30a92. Run R12, under the release bars on commit 661903b, gave
SIGNOFF PASS at both levels, and every project check and the hand-off
passed, so release 1.4 is signed off.

Release 1.3 (commit b0bf999) stays not signed off on power, at 40.35 mW a
tile and 331.8 mW at the top.

Power is measured with the kit's SRAM views, which charge a fixed energy on
every clock edge whatever the enables. A vendor's macro that draws less
while deselected would show a smaller saving from the SRAM clock gates of
release 1.3. The gap to the specification's planned 30 mW a tile is set by
the SRAMs alone: the fixed estimate of 3 mW for each of the seven (21 mW)
and their clock pins at the access duty that the workload needs (13.8 mW)
come to 35.6 mW with their leakage, and the logic and its clock tree take
3.8 mW.

![SRAM clock gates of the tile, run R15](doc/figures/gbdt_tile_sram_gates.png)

*The routed tile of release 2.0 (run R15) with its signal wires hidden: the
nine SRAM clock gates and their nets to the macros' clock pins in yellow,
at the top edge beside the five banks' pins and on the inner edges of the
two feature stores.*

## Releases

Each release is listed below with the commit it was built from, the runs
that sign it off and what was left open. Every release builds from its
commit: `make signoff` in a checkout of that commit builds that release.
On the current commit it builds release 2.5, whose design is release 2.4's and whose layouts are release 2.2's, the tile and both tops laid
out at 833 ps and signed off at both grades; release 1.2's fix in metal builds from its own commit, which rebuilds
release 1.1 as its start.

| Item | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Release 2.0 | Release 2.1 | Release 2.2 | Release 2.3 | Release 2.4 | Release 2.5 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Commit | 1941315 (RTL of b7111f4) | 47b0a45 | 9060ba4 (fix in metal on 47b0a45) | b0bf999 (both levels laid out anew, with the SRAM clock buffers balanced to the tile's flops since 68ce1ed) | 661903b (both levels laid out anew) | 1ae1c30 (the design of 661903b) | 7a7f94d (both levels laid out anew at 833 ps) | ea3a7e0 (release 2.0's design and layouts, the tall derivative top laid out anew) | 556478a (the top passes `TREES` to its tiles; layouts of release 2.1, equal by GDS digest) | d7bb10e (documents alone, on the design of 556478a) | 546d190 (the tile's gate groups rounded up to `TREES`; netlists and layouts of release 2.2, equal by SHA-256 and GDS digest) | 918d838 (documents alone, on the design of 546d190) |
| Change | first release | spare cell groups at both levels, decap sized by the supply's target impedance, the `REVISION` register on 24 kept tie pairs, abstracts cut clear of their supply pins | `STATUS.empty` (drained and no result waiting on `m_axis_`) and `REVISION` 1.1.1, in metal alone on the top of 1.1: five cells of spare group 03 and the bit 0 tie pair, 14 nets on M1 to M4, every cell, pin and upper layer kept | a clock gate (ICGx4, behind its own BUFx4 on the register tree) on each of the tile's nine SRAM clock pins, opened only in a cycle that accesses the pin and by `scan_en` in shift; gates on 17 groups of tile registers that idle on the sustained stream; `REVISION` 1.3.0; power taken over the sustained stream at both levels | each miss queue at the two entries that its occupancy proof needs; the cache fill isolated by byte; cache gates for each four trees; gates on the lanes' document and tree slot registers and on the top's score FIFOs, return stations and load stations; the fabric inputs' delay cells stepped down along whole paths; clock gate models for the bench; `REVISION` 1.4.0 | the testbench's `queues` run, which makes every lane's miss queue take two trees in one cycle; monitored runs of the testbench with coverage points and an SRAM clock monitor inside the tiles, and two RTL copies that each lose one SRAM read; the proofs on one clock by a method proved once for the clock gates; the clock gate models checked against the Liberty latch; a proof for every mutant survivor; RTL, constraints and layouts of release 1.4, `REVISION` 1.4.0 | a 1200 MHz grade on one layout: constraints by `SPEED_GRADE`, configurations `gbdt_tile_1200` and `gbdt_scorer_1200`; the stream input's document state behind its port register, so that `s_axis_tvalid` and `s_axis_tlast` are the only late selects of ready; the output slice loading its word only while none is offered, `m_axis_tready` on one register, `STATUS.empty` over the whole slice; LVT clock tree, port buffers, fabric registers and hold cells at the top; the tile tree held to 35 ps of skew; tile port budgets at 1200 MHz revised once, the load ports as control and data; a fabric port testbench; `REVISION` 2.0.0 | a tall derivative of the top for a slot of about 1:2: the released tile in four rows of two, two spines and a band of top logic between the pairs, a strip of rows in the south margin, trunks on M7 over the tiles; configurations `gbdt_scorer_tall` and `gbdt_scorer_tall_1200`; one set of top scripts with an outline file for each top; the derivative's checks, flat timing, tile interface table and hand-off set; `REVISION` 2.0.0 | the top passes `TREES` to its eight tiles, left out where the tile is the hardened cell (the top's synthesis, the tile's sign-off bench and the SRAM clock check on the tile netlist), where elaboration stops unless `TREES` is 16; the 12-tree testbench and its fault copy; the tile port budget check in every placement of both tops at both grades and modes, with its misses in `signoff/pending`; `REVISION` 2.0.0 | documents: a scan shift replaces the hot tier, which is written again after a scan test; ten rules of the interface stated where a reader looks (pointer sums modulo 1024, the model access, the `pclk` edges of `apb_pready` after `presetn` and `rst_n`, the count of `FRAME_ERRORS`, admission after `presetn` falls, a new document after `rst_n`, a result before `tlast`, the start of the 16 `pclk` cycles, `pclk` stopped between accesses, the placements of the rate promise); the model load after a core reset | the walk lane's record gates and the split-feature cache's gates with a shorter last group, so that 13, 14 and 15 trees return results; the tree count testbench at 12 to 15 trees with the interval held to max(32, 2.5 x `TREES`) exactly, and its fault runs of the rounded-down groups; the cache monitor's groups rounded up alike; `REVISION` 2.0.0 | documents: the block's rate in the integration notes by the model's placement; an APB access that meets `rst_n` as interface section 7.1 gives it |
| Runs that sign it off | R3: `make signoff SIGNOFF_FLAGS=--release` (38 minutes) and `make handoff` (1 minute) from a clean clone on 15 cores, `runs/r3_release.rst` | R4: the same two commands from a clean clone on 15 cores (42 minutes and 1 minute), `runs/r4_release.rst` | R5: the same two commands from a clean clone on 15 cores, which also rebuild release 1.1 from its commit as the start, `runs/r5_release.rst`; the stage's trials M1 to M6, `runs/m1_metal_fix.rst`; bench B8 | R9: `make signoff SIGNOFF_FLAGS=--record` (53 minutes) and `make handoff` (1 minute) from a clean clone of c33d3f0 on 15 cores; R10: `make signoff SIGNOFF_FLAGS=--release` (48 minutes) and `make handoff` from a clean clone of b0bf999, which fail only on the power goals; both in `runs/r9_release.rst`; R6 and R8 before the tile's SRAM clock buffers were balanced, `runs/r8_release.rst`; the attempts P1 to T17 and the SRAM clock checks C2 and C3, `runs/p1_sram_gating.rst` | R11: `make signoff SIGNOFF_FLAGS=--record` (48 minutes) and `make handoff` (1 minute) from a clean clone of b0edea4 on 15 cores, both levels SIGNOFF PASS, the SRAM clock check failing on its file list (fixed in 7d30a92, passing on R11's build); R12: `make signoff SIGNOFF_FLAGS=--release` (47 minutes) and `make handoff` (1 minute) from a clean clone of 661903b, both levels SIGNOFF PASS and every project check and the hand-off passing; both in `runs/r11_release.rst`, with the attempts T20 to S17 and bench B9 | R13: `make signoff SIGNOFF_FLAGS=--record` (60 minutes) and `make handoff` (1 minute) from a clean clone of 2963859; R14: `make signoff SIGNOFF_FLAGS=--release` (57 minutes), `make handoff` (1 minute) and `make proof` from a clean clone of 1ae1c30; both in *Runs B10 to R14: verification closure on the design of release 1.4*, with the bench runs B10 and B11, the monitored runs C4 and the proof runs Q1 and Q2 | R15: `make signoff SIGNOFF_FLAGS=--record` (92 minutes) and `make handoff` (5 minutes) from a clean clone of 0fcff55 on 15 cores; R16: `make signoff SIGNOFF_FLAGS=--release` (95 minutes) and `make handoff` from a clean clone of 7a7f94d, and `make proof` from another (21 minutes, 47 tasks as expected); both in *Runs F4 to R16: the 1200 MHz speed grade*, with the path table F4, the attempts T21 to S25, the flat runs F6 and F7, the bench B12, the fabric bench C5 and the proof run Q3 | R17: `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 8abec2e on 15 cores (the released top's 943 ps run was stopped by the kernel for memory while four top runs shared the machine, and was run again alone in the same clone, 54 minutes); R18: `make signoff SIGNOFF_FLAGS=--release` from a clean clone of ea3a7e0 (136 minutes, the tops two at a time), all six configurations SIGNOFF PASS with the record matching and every project check passing, with `make handoff` (12 minutes) and `make proof` (9 minutes, 47 tasks as expected) from two more clean clones beside it; all in *Runs D1 to R18: the tall derivative top*, with the attempts D1 to D4 and the flat run F8 | R19: `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 556478a (202 minutes, exit 1 on the port budget check and the released top's two runs), the released top's two runs again in the same clone after a tool error in their mutant check (both SIGNOFF PASS, 30 checks, 73 minutes, the record matching), with `make handoff` (14 minutes) and `make proof` (10 minutes, 47 tasks as expected) from two more clean clones beside it, and CI (21 minutes); T25, C6, C7 and F9 before it; all in *Runs T25 to R19: the tree count at the tiles and the port budgets* | none of its own: no file that builds or checks the design changed after 556478a, so R19 holds | R20: `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 4b959bf, whose design files equal 546d190's (218 minutes, exit 2 on the port budget check alone, all six configurations SIGNOFF PASS with the record matching), with CI (23 minutes), `make handoff` (18 minutes, GDS digests equal to R19's), `make proof` (10 minutes, all as expected) and the tree count and monitored runs with their fault copies (C10) from four clean clones of 546d190 beside it; T26, C8 and C9 before it; all in *Runs T26 to R20: tree counts that are not a multiple of four* | none of its own: no file that builds or checks the design changed after 546d190, so R20 holds |
| Signed off | both levels under the release bars (function, logic, layout, decks, timing in both modes at SS and FF with extracted wires and 5% OCV, power, IR drop, project checks), flat timing in both modes, the scan shift of all ten chains, the hand-off files | the same, and the spare groups and decap of both levels and the revision tie pairs of the top | the same, with the start's SHA-256 sums, the changed cones, and the `frozen` check of base layers, pins, outline and M5 to M9 with their vias against release 1.1 | the same as 1.1, with the SRAM clock check, but not the power goals of either level (tile 40.35 mW against 40.0, top 331.8 mW against 330) | the same as 1.3, and the power goals of both levels (tile 39.48 mW, top 321.0 mW) | the same as 1.4, with netlists and DEFs equal to release 1.4's by SHA-256 and GDS equal with their time stamps cleared, the monitored runs and their fault copies, and `make proof` with every task as expected | the same as 1.5 at both grades, four configurations, with flat timing, the clock check and the IR sum at both, the fabric bench and its fault copies, and `make proof` with every task as expected | the same as 2.0 for the released top, on layouts equal to R16's by SHA-256, and for the derivative in both configurations, with its flat timing and clock check at both grades, its tile interface table, netlist, outline, broadcast, scan, reset, spare, decap and IR checks and its hand-off set | the same as 2.1 in all six configurations, on layouts equal to release 2.1's, and the 12-tree testbench; not the tile port budgets | the same as 2.2 | the same as 2.2, on layouts equal to release 2.2's, and the tree count testbench at 12 to 15 trees with its fault runs; not the tile port budgets | the same as 2.4 |
| Resting on estimates | SRAM timing and power (typical views, 10% derate), IR drop (typical SRAM power, each tile's current on its middle line), per-level extraction, DRC on the windows that sign-off samples, scan shift without delays | the same, and the decap rule's cell power, which leaves out the SRAMs | the same as 1.1 | the same as 1.1, and the power saving of the SRAM gates, which rests on SRAM views that charge every clock edge | the same as 1.3 | the same as 1.4 | the same as 1.4 | the same as 1.4 | the same as 1.4 | the same as 1.4 | the same as 1.4 | the same as 1.4 |
| Open | none in `signoff/pending`; listed weaknesses: tile mutant survivor 3 that the two-state simulator cannot see, bench time near 25 s on a loaded machine, miss queue entries 2 to 15 that never fill (design review V2) | none in `signoff/pending`; listed weaknesses: thin hold margins in shift (+3.4 ps in the tile, `scan_en` into an SRAM write enable at FF) and thin setup at the fabric inputs (+11.3 ps), bench time of 24.8 s at the tile under the release run's load, tile mutant survivor 3, miss queue entries 2 to 15 that never fill, top pin positions on the west edge moved by up to 5.4 um from release 1.0 (run H3) | none in `signoff/pending`; listed weaknesses: those of 1.1, with the top's fabric input setup at +9.8 ps (+11.3 in 1.1, a move of the port budgets' reference register), and a bench that cannot tell `empty` from one that lags `m_axis_tvalid` by one `clk` cycle | in `signoff/pending`: the power of both levels and, with it, the top's check of the tile's report; listed weaknesses: bench time of 33.4 s at the tile (R10), new mutant survivors (the tile's store read mask stuck at 1, seen only in scan shift; the top's draw 27 of 30), a read lost by a gate that the bench misses when two steps read one store word, tile mutant survivor 3, miss queue entries 2 to 15 that never fill, the fix-in-metal stages left out of the tree and untried on a fix that needs a spare flop; the top's fabric input setup is now +17.9 ps | none in `signoff/pending`; listed weaknesses: fabric input margins of +4.4 ps setup and +4.1 ps hold at the top and +0.9 ps setup in flat timing, skew in a tile of 47.5 ps against 50, the lost-flag proof undecided since the clock gates, tile mutant survivors 13, 25, 27 (a bench gap) and 31, top survivors 0, 93 and 99, a read lost by a gate that the bench misses when two steps read one store word, the fix-in-metal stages left out of the tree and untried on a fix that needs a spare flop | none in `signoff/pending`; listed weaknesses: tile survivor 27's proof resting on the unproved rule that the split features stay stable during a document, bench time over the 25 s asked in three of six measurements, tile survivor 13 proved for functional operation only, the `queues` run making double pushes only, the fabric input margins, skew in a tile of 47.5 ps against 50, the fix-in-metal stages out of the tree | none in `signoff/pending`; listed weaknesses: thin shift hold from `scan_en` into the SRAMs in the tile (+2.4 ps at FF), skew in a tile of 47.8 ps against 50, the fabric inputs' window at 833 ps (+19.9 ps setup flat), tile survivor 27's proof resting on the unproved split-feature rule, tile survivor 13 and top survivor 98 proved for functional operation only, the `queues` run making double pushes only, the fix-in-metal stages out of the tree | none in `signoff/pending`; listed weaknesses: the derivative's sign-off margins at 833 ps, +3.0 ps setup on `scan_in` of the far tiles in func and +0.5 ps hold on `scan_en` in shift; the far tiles' scan ports taking 17 to 61 ps more outside the tile than its budgets allow, while flat timing passes; the derivative's bench time of 27.2 s at 833 ps in R18, over the 25 s asked; those of 2.0 | in `signoff/pending`: the tile port budgets, 37 entries over in at least one placement (*Status*), which flat timing bounds; listed weaknesses: the derivative's margins at 833 ps (+3.0 ps setup, +0.5 ps shift hold), bench time of 27 to 32 s in R19 beside the other runs, over the 25 s asked, and those of 2.0 | those of 2.2, and an APB access that the `clk` side completed less than one `pclk` cycle before `rst_n` fell, which can end with `apb_pslverr` although it was carried out (interface, section 7.1) | in `signoff/pending`: the tile port budgets, as in 2.2; listed weaknesses: the tree count bench at one seed, 943 ps and the RTL alone, in four states, where the cache's fault alone stops the scorer and the wrong score of a two-state build is not a case; bench time of 29.5 to 39.1 s in R20, with CI, the proofs and the hand-off beside the sign-offs, over the 25 s asked and within 0.9 s of the 40 s limit; and those of 2.3 | those of 2.4 |

## Configurations

Each configuration in `signoff/` signs off one level or top at one grade, as
below. Both tops read the same tile runs.

| Configuration | Signs off | Grade | Limits |
|---|---|---|---|
| `gbdt_tile` | the tile, in both tops | 1060 MHz, 943 ps | locked |
| `gbdt_tile_1200` | the tile, in both tops | 1200 MHz, 833 ps | the locked ones at 833 ps, with the tile's power goal scaled by 1200/1060 |
| `gbdt_scorer` | the released top, two rows of four tiles | 1060 MHz, 943 ps | locked |
| `gbdt_scorer_1200` | the released top | 1200 MHz, 833 ps | the locked ones at 833 ps, fabric budgets at 542 ps, power goal 373.6 mW |
| `gbdt_scorer_tall` | the tall derivative, four rows of two | 1060 MHz, 943 ps | locked (`gbdt_scorer_tall.limits.toml`) |
| `gbdt_scorer_tall_1200` | the tall derivative | 1200 MHz, 833 ps | the derivative's locked ones with the same changes as `gbdt_scorer_1200` |

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*) and, for the 1200 MHz grade, from its configurations'
limits. Every figure below is from run R15, a clean clone of commit
0fcff55, unless a run is named; run R16 rebuilt the same layouts.
Runs are recorded in `runs/`, and *Runs F4 to R16: the 1200 MHz speed
grade* gives the path tables, attempts and figures beside release 1.5's.
Where a row has one figure it holds at both grades.

| Target | Specification | 1060 MHz, 943 ps | 1200 MHz, 833 ps |
|---|---|---|---|
| Power, tile | at most 40.0 mW at 943 ps, 45.3 mW at 833 ps, at TT on the sustained workload | 39.56 mW (39.48 in release 1.5); 1.380 nJ a document | 41.89 mW; 1.291 nJ a document |
| Power, top | at most 330 mW at 943 ps, 373.6 mW at 833 ps | 322.3 mW: eight tiles and 5.81 mW of its own (321.0 and 5.13 in 1.5); 11.24 nJ a document | 341.7 mW, 6.58 mW of its own; 10.53 nJ a document |
| SRAM clock gating | each SRAM clock pin rises only in its access cycles | all nine pins: rising edges equal access cycles in every cycle of the gate-level workload run; fails with one enable tied open or shut | |
| Core clock, tile | setup at SS, 0.63 V, 100 C; hold at FF | +61.0 ps setup, +9.6 ps hold in func; +5601.7 ps and +2.4 ps in shift | +38.3 ps setup; hold as at 943 ps |
| Core clock, top | as above | +61.3 ps setup, +6.2 ps hold in func; +257.1 ps and +6.2 ps in shift | +22.3 ps setup (fabric inputs); +147.1 ps in shift |
| Flat timing, both levels | setup and hold met in both modes, all eight tiles | func: +58.9 ps setup at SS, +6.4 ps hold at FF; shift: +247.9 ps and +6.4 ps | func: +19.9 ps and +6.4 ps; shift: +137.9 ps and +6.4 ps |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) | |
| Worst bank placement | scores correctly | all scores correct (`worst` run) | |
| Tree count | `TREES` accepted from 12 to 16; trees `TREES` to 15 neither stored nor walked, a document every max(32, 2.5 x `TREES`) cycles | tree count testbench (`check-trees`, run C8) at 12, 13, 14 and 15 trees: hot places 4 x `TREES` to 63 of every tile read 0, 160 of 160 scores equal the model's sums at each count, 32.00, 32.00, 32.47 and 35.18 cycles a document | |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) | |
| Tile size | about 23,000 cells planned, 12 to 16 trees | 21,274 cells after synthesis at 16 trees, 25,413 as placed | |
| Top size | about 13,000 cells planned | 9,802 cells after synthesis, 17,384 as placed; 220,688 cells in all as placed | |
| Tile outline | 12,600 um2 at most | 115 x 109 um (12,535 um2) | |
| Top outline | 138,000 um2 at most, about 2.2:1, channels at most 12 um | 544.32 x 252.45 um (137,414 um2, 2.16:1), channels 8.1 um, lower row MX | |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) | |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.34%, top 1.01% from the bumps, sum 1.35% (estimates on typical SRAM views) | tile 0.36%, top 1.07%, sum 1.43% |
| Clock skew and insertion | skew in a tile 50 ps, tile offset 60 ps, insertion 700 ps | 47.8 ps, 35.9 ps, 488 ps at SS (590 ps in 1.5) | |
| Fabric ports | 613 ps outside at 943 ps, 542 ps at 833 ps | +58.9 ps setup flat; +6.4 ps hold | +19.9 ps setup flat (+4.4 ps at 943 ps in 1.5) |
| Tile port budgets | one tile constraint set holds in all eight placements, both orientations | not met in either top: ports over their budget in some placement (*Status*, run F9); flat timing passes at every port | the same |
| Spare cells | groups at both levels, 1% of placed cells at least, every placed cell within 40 um of a group | tile 25 groups, 300 spare and 50 tie cells, 1.20%, 26.8 um; top 24 groups, 288 spare cells, 1.69%, 31.2 um; none used | |
| Decap | target impedance at the core clock: 20.3 pF in the tile, 53.1 pF in the top | 20.30 pF and 53.10 pF | |
| Revision | `REVISION` reads 2.0.0, each bit on a kept tie pair | 0x00020000 in every bench run and in gate simulation; 24 pairs whole | |
| Scan | full scan, every chain shifts | 10 chains shift at their traced lengths (tiles 4,873 each, top 3,629 and 126) | |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk and 56 pclk cycles after both resets | |
| Coverage | 90% of lines and branches, at least release 1.5's | top 99.5% of lines and 97.6% of branches, tile 98.9% and 96.0%, no exclusions | |
| Mutants | 85% of 30 and 70% of 20 caught | top 97% (29 of 30) and 95% (19 of 20), tile 87% (26 of 30) and 100%; the survivors, top 0 and 98 and tile 13, 25 and 31, proved to change no output, and tile 27 by a proof that rests on one rule not proved (`make proof`) | |
| Bench time | all runs under 40 s, under 25 s asked | nine runs: 23.0 s at the tile and 23.2 s at the top, beside the sign-off command's other checks | |
| Hand-off | delivered sets within 0.5 ps, scorer views within 1% of the period, pins those of 1.2 | 0.000 ps in all 24 sessions, 12 at each grade; views within 4.1 ps; 0 of 80 and 0 of 501 supply shapes covered; 255 and 258 pins and both sizes equal to release 1.2's abstracts (R15 and R16) | |
| Sign-off | SIGNOFF PASS in every configuration | tile and top SIGNOFF PASS, 28 and 29 checks; under the release bars in R16 SIGNOFF PASS, the record matching | tile and top SIGNOFF PASS, the same |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, project checks pass | R15: 92 minutes, exit 0. R16 under the release bars: 95 minutes, exit 0 | |

The tile
port budgets were revised once at each grade, from flat runs F1 and F6
(`runs/budget_revision_ports.txt` and `runs/budget_revision_ports_1200.txt`), and every run is listed with its change
in `runs/README.rst`. The spare groups, decap cells and revision tie pairs of
both levels are drawn in `doc/figures/gbdt_tile_spares.png` and
`doc/figures/gbdt_scorer_spares.png` (release 1.1's layouts).

### Targets of the tall derivative

The tall derivative is held to the same targets as the released top, with
the outline of its own plan (*Rotala-GBDT scorer: specification*, section
4.5). Every figure below is from run R17, a clean clone of commit 8abec2e,
and the flat and tile interface figures from run F8 on the same layout
(equal by SHA-256); the released top's are from runs R15 and R16.

| Target | Specification | 1060 MHz, 943 ps | 1200 MHz, 833 ps | Released top (2.0), 943 / 833 ps |
|---|---|---|---|---|
| Outline | 138,000 um2 at most, about 1:2 in width to height, channels at most 12 um, held to the plan's table | 248.40 x 518.67 um (128,838 um2, 2.09:1), channels 8.12 um, tile origins and orientations as planned | | 544.32 x 252.45 um (137,414 um2, 2.16:1 wide) |
| Cells | released netlist | 9,802 after synthesis (netlist equal to the released top's by SHA-256), 15,720 as placed, 219,024 with the eight tiles | | 9,802 and 17,384, 220,688 in all |
| SLVT share | at most 25% | 0% (LVT and RVT only) | | 0% |
| Top alone, sign-off | setup and hold met in both modes | +58.7 ps setup (fabric inputs), +7.3 ps hold in func; +0.5 ps hold in shift (`scan_en` into the spine stations) | +3.0 ps setup (`scan_in[7]` into `u_tile_7`), +7.3 ps hold in func; +0.5 ps hold in shift | +61.3 / +22.3 ps setup, +6.2 ps hold |
| Flat timing, both levels | setup and hold met, both modes, all eight tiles | +63.9 ps setup at SS, +7.5 ps hold at FF in func; +6.1 ps hold in shift | +13.5 ps (`scan_in` of `u_tile_7`) and +7.5 ps; +6.1 ps hold in shift | +58.9 / +19.9 ps setup, +6.4 ps hold |
| Tile ports by interface, flat setup at 833 ps | met at every tile | feature 190.1, load control 176.7, load data 253.0, read-back 158.7, score 235.5, reset 283.1, scan in 13.5, scan out 37.2 ps | | 169.6, 157.6, 162.5, 149.7, 97.4, 217.2, 115.3, 90.3 ps |
| Fabric ports | 613 ps outside at 943 ps, 542 ps at 833 ps | +63.9 ps setup flat | +24.9 ps setup flat, +19.7 ps at sign-off; hold at least +7.5 ps | +58.9 / +19.9 ps setup flat |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (synthesized and routed netlists) | | 5 edges |
| Clock | tile offset 60 ps, insertion 700 ps, skew in a tile the tile's | tile offset 28.3 ps, insertion 469.1 ps at SS, skew in a tile 47.8 ps | | 35.9, 488.3 and 47.8 ps |
| Power, top | at most 330 mW at 943 ps, 373.6 mW at 833 ps | 321.9 mW, 5.44 mW of its own; 11.23 nJ a document | 341.2 mW, 6.16 mW of its own; 10.51 nJ a document | 322.3 / 341.7 mW |
| Static IR drop | 2.0% at the top, 2.5% with the tile | top 0.90%, sum 1.24% on VDD | top 0.95%, sum 1.31% | sum 1.35% / 1.43% |
| Decap, spares, revision | 53.1 pF; 1% spares, every cell within 40 um; 24 tie pairs whole | 53.10 pF; 26 groups, 312 spare cells, 2.03%, 29.8 um; 24 pairs whole, `REVISION` 2.0.0 | | 53.10 pF; 24 groups, 1.69%, 31.2 um |
| Scan | every chain shifts at its traced length | 10 chains (tiles 4,873 each, top 3,629 and 126) | | the same |
| Sign-off | SIGNOFF PASS in both configurations | `gbdt_scorer_tall` SIGNOFF PASS, 29 checks; under the release bars in R18 SIGNOFF PASS, 30, the record matching | `gbdt_scorer_tall_1200` the same | PASS, 29 checks each; 30 in R18 |
| Bench time | under 40 s, 25 s asked | 22.9 s (R17), 25.5 s (R18) | 24.1 s (R17), 27.2 s (R18) | 21.5 to 25.4 s |
| Run time | | layout of the derivative from synthesis to GDS about 2 minutes; a top sign-off about 55 minutes two at a time; `make signoff` 136 minutes (R18) | | `make signoff` 95 minutes in R16 with two tops |

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (nine runs, all passing), constraints for both modes at both
levels with `scan_en` timed in shift, both levels to GDS through an ECO
stage on the routed database, flat timing across both levels and the single
revision of the tile port budgets, the proofs beside the surviving mutants,
the hand-off files and their checks, release 1.0, release 1.1 with its
spare groups, decap and `REVISION` register, release 1.2, the first fix
in metal alone, release 1.3 with its SRAM clock gates, apart from its power
targets, release 1.4 with its power targets, release 1.5 with the
testbench's new run, the monitored runs and a proof for every mutant
survivor, release 2.0 with its 1200 MHz grade on one layout, release
2.1 with the tall derivative of the top, release 2.2 with the tree
count at the tiles, release 2.3 with its documents, release 2.4 with the
tree counts that are not a multiple of four, and release 2.5 with its
documents.

Open in `signoff/pending`: the tile port budgets. The tile's constraint set
does not bound the ports below in the delivered tops, and flat timing
across both levels does, with positive slack at every port. Each cell gives
the port's worst outside delay over the eight placements against the
tile's budget, in ps, at the maximum (setup at SS) or the minimum (hold at
FF) bound, from run F9 and equal in run R19 (`make check-port-budgets`, `build/flat/port_budgets.txt`).
A blank cell is within its budget. The causes are given in *Rotala-GBDT
scorer: specification*, section 6.3.

| Port | Mode | Bound | `gbdt_scorer` | `gbdt_scorer_1200` | `gbdt_scorer_tall` | `gbdt_scorer_tall_1200` |
|---|---|---|---|---|---|---|
| `load_rdata` | func | maximum |  | 248.4 / 240 |  |  |
| `load_wdata` | func | maximum |  | 446.8 / 440 |  |  |
| `load_write` | func | maximum |  | 398.6 / 350 |  |  |
| `rst_n` | func | maximum |  | 383.2 / 350 |  |  |
| `scan_in` | func | maximum |  |  | 647.8 / 590 | 603.8 / 550 |
| `scan_out` | func | maximum | 517.5 / 510 |  | 570.6 / 510 | 526.6 / 510 |
| `score_data` | func | maximum | 288.5 / 230 |  |  |  |
| `score_valid` | func | maximum | 463.3 / 230 | 463.3 / 400 | 325.2 / 230 |  |
| `load_rdata` | func | minimum | -4.4 / 0 | -4.4 / 0 | -14.1 / 0 | -14.1 / 0 |
| `scan_out` | func | minimum | -0.5 / 0 | -0.5 / 0 |  |  |
| `scan_en` | shift | maximum | 5047.5 / 4000 | 5047.5 / 4000 | 4983.5 / 4000 | 4983.5 / 4000 |
| `scan_in` | shift | maximum | 4169.0 / 4000 | 4169.0 / 4000 | 4270.8 / 4000 | 4270.8 / 4000 |
| `scan_out` | shift | maximum | 4140.5 / 4000 | 4140.5 / 4000 | 4193.6 / 4000 | 4193.6 / 4000 |
| `load_rdata` | shift | minimum | -4.4 / 0 | -4.4 / 0 | -14.1 / 0 | -14.1 / 0 |
| `scan_out` | shift | minimum | -0.5 / 0 | -0.5 / 0 |  |  |

The derivative keeps thin margins at 833 ps under
sign-off, +3.0 ps of setup on the far tiles' scan inputs in func and +0.5
ps of hold from `scan_en` in shift. Tile survivor 27's proof rests on the rule
that the split features stay stable while a document is in progress at a
tile, which is not proved. The tile's shift hold from `scan_en` into the
SRAMs keeps +2.4 ps at FF and its skew 47.8 ps against 50, both thin.

RTL freeze: the RTL is frozen as of commit b7111f4 (specification, section
9.4). Six changes were made since. For release 1.1 the APB slave gained the
read-only `REVISION` register, because release 1.0 had no revision that a
metal change could alter. For release 1.2 the APB bridge gained
`STATUS.empty`, because `drained` leaves out results waiting on `m_axis_`
and software had no bit that says every result has left before it stops
the clock or resets the core; the top connects the bridge's one new input
to `m_axis_tvalid`, and `REVISION` moved to 1.1.1. For release 1.3 every
SRAM clock pin of the tile gained a clock gate, and 17 groups of tile
registers that idle on the sustained stream gained gates too, because the
SRAM clock pins toggled in every cycle while the macros were accessed in 43
to 87% of them; `REVISION` moved to 1.3.0. For release 1.4 each miss
queue went to the two entries that its occupancy proof needs, the cache
fill was isolated by byte, and the cache, the lanes' document and tree slot
registers and the top's score FIFOs, return stations and load stations
gained gates, because the power report by group showed them clocked or
toggling far more often than their values changed; `REVISION` moved to
1.4.0. Release 1.5 changes no RTL. For release 2.0 the stream input's
document state moved behind its port register and the output slice loads
its word only while none is offered, because at 833 ps the fabric inputs'
paths through them missed the 263 ps left inside the block (path table F4,
run S18); `STATUS.empty` reads the whole slice, and `REVISION` moved to
2.0.0. For release 2.2 the top passes `TREES` to its eight tiles, because a
scorer built with 12 trees stored and walked trees 12 to 15 in every tile
(the 12-tree testbench fails on the top without it). The top's synthesis,
which places the hardened tile, leaves the override out and stops unless
`TREES` is 16, so the netlists are unchanged and `REVISION` still reads
2.0.0. For release 2.4 the walk lane's record gates and the split-feature
cache's gates take a shorter last group, because a scorer built with 13, 14
or 15 trees never returned a result (the tree count testbench fails at
those counts without it). At 16 trees the netlists are unchanged and
`REVISION` still reads 2.0.0. An RTL change needs a reason from a report, a review or a failing
test, and CI measures coverage.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both
levels and its mutant check at the top, synthesis and placement of the tile with
its stage checks in both modes, the floorplan and scan check, equivalence of
the placed tile netlist with the RTL, early sign-off at both levels and both
grades, early sign-off of the tall derivative's synthesized netlist at both
grades and its floorplan held to the derivative's outline, the broadcast
latency trace, the four-state reset simulation, the monitored bench runs,
the fabric port bench and the tree count bench of the RTL at 12 to 15 trees. It took 17.7 minutes on 15 cores at commit
c4f711b beside two sign-off runs of the derivative. CI leaves out the
layouts past the tile's global placement and the derivative's floorplan,
whole sign-off, flat timing, the hand-off and the proofs, which `make
signoff`, `make handoff` and `make proof` run.

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views |
| `make tall` | the tall derivative top from synthesis to GDS on the released tile; `floorplan-tall` to `gds-tall` run its stages one at a time |
| `make signoff-tall`, `make signoff-tall-1200` | the derivative's sign-off at 943 and 833 ps (after `signoff-tile` and `signoff-tile-1200`) |
| `make -k checks-tall` | every project check of the top on the derivative: netlist equal to the released top's, broadcast latency, outline, SLVT share, reset and scan simulations, spare groups and revision tie pairs, IR sum at both grades, decap |
| `make flat-timing-tall-grades check-clock-tall-grades` | flat timing and the clock check of the derivative with the tile at both grades; `flat-interfaces-tall` puts each tile interface's worst slack beside the released top's |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make eco-tile`, `make eco-top` | the ECO stage on a level's routed database (part of each level's flow) |
| `make signoff` | release 2.4: the tile and both tops from the RTL to GDS at 833 ps, whole sign-off in all six configurations, then the project's checks of both tops at both grades, the tile port budget check among them; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | delivered constraint sets of each grade, abstracts, timing views, netlists, SPEF and GDS of the tile and both tops, flat timing reports of each grade and their checks, in `build/handoff/` (see *Rotala-GBDT scorer: integration notes*) |
| `make proof` | the clock gate models against the Liberty latch and the single-clock method of the proofs, the proofs of every mutant survivor, and the miss queue's occupancy bound with its witness, each with a task that must fail (needs sby and Verilator; about 8 alone, 21 beside a release run minutes) |
| `make slot-proof` | tile survivor 27's proof alone, in parts at the lane, tile and top; one split-feature rule is still assumed (*Rotala-GBDT tile: proof of survivor 27 (slot 1)*) |
| `make flat-timing check-clock` | flat timing of both levels and the clock skew and insertion check at the grade of `SPEED_GRADE` (1200 unless given); `flat-timing-grades` and `check-clock-grades` run both |
| `make path-table` | the 20 worst setup paths of each level alone and flat, with depth, wire share and threshold voltages (after `flat-timing`) |
| `make budget-revision` | the tile port budgets that the flat run at the grade implies (run once at each grade) |
| `make check-trees`, `make check-trees-faults` | the testbench of a scorer built with 12, 13, 14 and 15 trees on the RTL, two runs at a time (about 50 s), reports in `build/checks/trees/N/`; and the 12-tree run on a copy of the top whose tiles do not take `TREES`, and the 13-, 14- and 15-tree runs on copies of the walk lane and split-feature cache with their group counts rounded down, each of which must fail |
| `make check-port-budgets` | each tile port's outside delay in every placement of both tops, both modes, both grades, against the tile's budgets, after `flat-timing-grades` and `flat-timing-tall-grades`; fails wherever a port is over, and holds the rows of `signoff/pending` to the figures |
| `make check-fabric`, `make check-fabric-faults` | the fabric port testbench on the RTL in two and four states, and on eight copies with one port fault each, every one of which must fail |
| `make -k checks` | broadcast latency, top outline, SLVT share, reset and scan simulations, spare groups and revision tie pairs, IR sum, decap, the SRAM clock check on the gate-level workload run, and the monitored bench runs and the fabric bench |
| `make check-bench-monitors` | every bench run on the RTL with coverage monitors and the SRAM clock monitor bound into the tiles, counts in `build/checks/bench_monitors/` |
| `make check-bench-monitors-faults` | the monitored runs on two RTL copies whose SRAM gate loses one read, each of which must fail on the SRAM clock monitor; the sign-off bench's runs on them are recorded |
| `make check-sram-clocks-faults` | the SRAM clock check on two copies of the tile netlist with one gate's enable tied open and shut, each of which must fail it |
| `make sram-slack` | slack at the tile's SRAM pins, tile alone (`SRAM_SLACK_TILE` reads another build) |
| `make pictures` | the routed tops and the tile's SRAM clock gates in `doc/figures/` |

Release 1.2's fix in metal needs a clone with the project's history, since
its top starts from release 1.1 rebuilt from its commit. Required tools: git, the `signoff` command (sign-off), Verilator 5, Python 3.11,
OpenROAD for pictures, rumur for `make model`, sby for `make proof`, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Build products go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, walk lane, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file: `common/`, `tile/`, `top/` |
| `macros/` | simulation models of the SRAM macros, the clock-gate cell and the tie cells |
| `tb/`, `tests/cases/`, `model/` | testbench, generated cases, reference model and model compiler |
| `formal/` | Murphi models of the miss queue and bank arbitration, the proofs beside the surviving mutants, the miss queue's occupancy proof and witness, and the parts of tile survivor 27's proof |
| `constraints/`, `flow/` | constraints by mode, layout scripts by level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
