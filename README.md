<!-- ======================================================================
     README.md  Rotala-GBDT scorer, status and use
     ====================================================================== -->

# Rotala-GBDT scorer

Rotala-GBDT is a quantized-leaf tree-ensemble scorer for a ranking
accelerator, in ASAP7 at 1.06 GHz. It scores a stream of documents (256
features of 8 bits and a 16-bit tag, 32 beats of a 64-bit AXI4-Stream) against
up to 128 trees of depth 6 and returns one int32 score for each document, in
arrival order, on a second AXI4-Stream. One scoring tile (`gbdt_tile`, 16
trees, two walk lanes, seven SRAM macros) is hardened once and placed eight
times under the top (`gbdt_scorer`), which broadcasts the features, sums the
eight partial scores and loads the model over APB on its own clock.

![Routed top, run R9](doc/figures/gbdt_scorer_routed.png)

*The routed top of release 1.3 (run R9): eight tiles in two rows, the lower
row flipped about the spine that holds the broadcast, reduction and result
logic, the fabric port on the west edge, APB and scan on the south edge. The
power grid is hidden.*

**Release 1.3, not signed off on power.** Release 1.3 puts a clock gate on
each of the tile's nine SRAM clock pins, opened only in a cycle that
accesses that pin, and gates on tile registers that idle on the sustained
stream; `REVISION` reads 1.3.0. Both levels are laid out anew. Power on
the sustained workload at TT is 40.35 mW a tile against a target of 40.0,
and 331.8 mW at the top against 330, after three attempts, from 53.5 mW a
tile in release 1.2. Both misses stand in `signoff/pending` with their
figures and causes (*Rotala-GBDT scorer: specification*, section 7.1), so
the sign-off command gives SIGNOFF OPEN for them and release 1.3 is not
signed off on power. Run R9 from a clean clone passed every other check of
the sign-off command, every project check and the hand-off, and run R10
under the release bars, on commit b0bf999, failed on the power goals alone.

The saving is measured with the kit's SRAM views, which charge a fixed
energy on every clock edge whatever the enables. A vendor's macro that draws
less while deselected would show a smaller saving. The gap to the
specification's planned 30 mW a tile is set by the SRAMs alone: the fixed
estimate of 3 mW for each of the seven (21 mW) and their clock pins at the
access duty that the workload needs (13.8 mW) come to 35.7 mW with their
leakage, and the logic and its clock tree take 4.7 mW.

![SRAM clock gates of the tile, run R9](doc/figures/gbdt_tile_sram_gates.png)

*The routed tile of release 1.3 (run R9) with its signal wires hidden: the
nine SRAM clock gates and their nets to the macros' clock pins in yellow,
at the top edge beside the five banks' pins and on the inner edges of the
two feature stores.*

## Releases

Each release is listed below with the commit it was built from, the runs
that sign it off and what was left open. Every release builds from its
commit: `make signoff` in a checkout of that commit builds that release.
On the current commit it builds release 1.3, with both levels laid out
anew; release 1.2's fix in metal builds from its own commit, which rebuilds
release 1.1 as its start.

| Item | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Commit | 1941315 (RTL of b7111f4) | 47b0a45 | 9060ba4 (fix in metal on 47b0a45) | b0bf999 (both levels laid out anew, with the SRAM clock buffers balanced to the tile's flops since 68ce1ed) |
| Change | first release | spare cell groups at both levels, decap sized by the supply's target impedance, the `REVISION` register on 24 kept tie pairs, abstracts cut clear of their supply pins | `STATUS.empty` (drained and no result waiting on `m_axis_`) and `REVISION` 1.1.1, in metal alone on the top of 1.1: five cells of spare group 03 and the bit 0 tie pair, 14 nets on M1 to M4, every cell, pin and upper layer kept | a clock gate (ICGx4, behind its own BUFx4 on the register tree) on each of the tile's nine SRAM clock pins, opened only in a cycle that accesses the pin and by `scan_en` in shift; gates on 17 groups of tile registers that idle on the sustained stream; `REVISION` 1.3.0; power taken over the sustained stream at both levels |
| Runs that sign it off | R3: `make signoff SIGNOFF_FLAGS=--release` (38 minutes) and `make handoff` (1 minute) from a clean clone on 15 cores, `runs/r3_release.rst` | R4: the same two commands from a clean clone on 15 cores (42 minutes and 1 minute), `runs/r4_release.rst` | R5: the same two commands from a clean clone on 15 cores, which also rebuild release 1.1 from its commit as the start, `runs/r5_release.rst`; the stage's trials M1 to M6, `runs/m1_metal_fix.rst`; bench B8 | R9: `make signoff SIGNOFF_FLAGS=--record` (53 minutes) and `make handoff` (1 minute) from a clean clone of c33d3f0 on 15 cores; R10: `make signoff SIGNOFF_FLAGS=--release` (48 minutes) and `make handoff` from a clean clone of b0bf999, which fail only on the power goals; both in `runs/r9_release.rst`; R6 and R8 before the tile's SRAM clock buffers were balanced, `runs/r8_release.rst`; the attempts P1 to T17 and the SRAM clock checks C2 and C3, `runs/p1_sram_gating.rst` |
| Signed off | both levels under the release bars (function, logic, layout, decks, timing in both modes at SS and FF with extracted wires and 5% OCV, power, IR drop, project checks), flat timing in both modes, the scan shift of all ten chains, the hand-off files | the same, and the spare groups and decap of both levels and the revision tie pairs of the top | the same, with the start's SHA-256 sums, the changed cones, and the `frozen` check of base layers, pins, outline and M5 to M9 with their vias against release 1.1 | the same as 1.1, with the SRAM clock check, but not the power goals of either level (tile 40.35 mW against 40.0, top 331.8 mW against 330) |
| Resting on estimates | SRAM timing and power (typical views, 10% derate), IR drop (typical SRAM power, each tile's current on its middle line), per-level extraction, DRC on the windows that sign-off samples, scan shift without delays | the same, and the decap rule's cell power, which leaves out the SRAMs | the same as 1.1 | the same as 1.1, and the power saving of the SRAM gates, which rests on SRAM views that charge every clock edge |
| Open | none in `signoff/pending`; listed weaknesses: tile mutant survivor 3 that the two-state simulator cannot see, bench time near 25 s on a loaded machine, miss queue entries 2 to 15 that never fill (design review V2) | none in `signoff/pending`; listed weaknesses: thin hold margins in shift (+3.4 ps in the tile, `scan_en` into an SRAM write enable at FF) and thin setup at the fabric inputs (+11.3 ps), bench time of 24.8 s at the tile under the release run's load, tile mutant survivor 3, miss queue entries 2 to 15 that never fill, top pin positions on the west edge moved by up to 5.4 um from release 1.0 (run H3) | none in `signoff/pending`; listed weaknesses: those of 1.1, with the top's fabric input setup at +9.8 ps (+11.3 in 1.1, a move of the port budgets' reference register), and a bench that cannot tell `empty` from one that lags `m_axis_tvalid` by one `clk` cycle | in `signoff/pending`: the power of both levels and, with it, the top's check of the tile's report; listed weaknesses: bench time of 33.4 s at the tile (R10), new mutant survivors (the tile's store read mask stuck at 1, seen only in scan shift; the top's draw 27 of 30), a read lost by a gate that the bench misses when two steps read one store word, tile mutant survivor 3, miss queue entries 2 to 15 that never fill, the fix-in-metal stages left out of the tree and untried on a fix that needs a spare flop; the top's fabric input setup is now +17.9 ps |

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*). Every figure below is from run R9, a clean clone of commit
c33d3f0, unless a run is named. Runs are recorded in `runs/`;
`runs/r9_release.rst` gives the power and the changed timing beside release
1.2's, and `runs/p1_sram_gating.rst` the power work.

| Target | Specification | Measured (R9) |
|---|---|---|
| Power, tile | at most 40.0 mW at TT on the sustained workload | **40.35 mW, missed** (53.51 mW in release 1.2 over the same stream window); 23.54 mW with no document in flight (run T16) |
| Power, top | at most 330 mW at TT on the sustained workload | **331.8 mW, missed** (eight tiles at 40.35 mW and 9.0 mW of its own) |
| SRAM clock gating | each SRAM clock pin rises only in its access cycles | all nine pins: rising edges equal access cycles in every cycle of the gate-level workload run; fails with one enable tied open or shut |
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C; hold at FF | +51.5 ps setup at SS, +13.3 ps hold at FF in func; +5,618 ps and +13.3 ps in shift, with `scan_en` timed |
| Core clock, top | as above | +17.9 ps setup at SS (fabric inputs), +7.4 ps hold at FF in func (+10.1 ps at the fabric inputs); +204.3 ps and +7.4 ps in shift; +29.0 ps of minimum period at the tiles' clock pins |
| Flat timing, both levels | setup and hold met in both modes, all eight tiles | func: +16.4 ps setup at SS, +7.3 ps hold at FF; shift: +184.3 ps and +7.3 ps |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) |
| Worst bank placement | scores correctly | 44.17 cycles a document, all 96 scores correct |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) |
| Tile size | about 23,000 cells planned, 12 to 16 trees | 21,785 cells after synthesis at 16 trees, 26,973 as placed (26,609 without spares and their ties) |
| Top size | about 13,000 cells planned | 9,598 cells after synthesis, 14,453 as placed (14,117 without spares and their ties); 230,237 cells in all as placed |
| Tile outline | 12,600 um2 at most | 115 x 109 um (12,535 um2), 54.0% of the core placed, decap not counted |
| Top outline | 138,000 um2 at most, about 2.2:1, channels at most 12 um | 544.32 x 252.45 um (137,414 um2, 2.16:1), channels 8.1 um, lower row MX |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.34%, top 1.03% from the bumps, sum 1.37% (estimates on typical SRAM views) |
| Clock skew and insertion | skew in a tile 50 ps, tile offset 60 ps, insertion 700 ps | 37.4 ps, 21.1 ps, 577 ps at SS (77.1 ps of offset before the tile's SRAM clock buffers were balanced to its flops, run S14) |
| Spare cells | groups at both levels, 1% of placed cells at least, every placed cell within 40 um of a group | tile 26 groups, 312 spare and 52 tie cells, 1.17%, 22.6 um; top 24 groups, 288 spare cells, 2.04%, 32.3 um; none used |
| Decap | target impedance at the core clock: 20.3 pF in the tile, 53.1 pF in the top | 20.30 pF and 53.10 pF |
| Revision | `REVISION` reads 1.3.0, each bit on a kept tie pair | 0x00010300 in every bench run and in gate simulation; 24 pairs whole, side by side beside the APB read data registers |
| Scan | full scan, every chain shifts | 10 chains shift at their traced lengths (tiles 4,991 each, top 3,627 and 126); spare flops outside the chains; SRAM clocks toggle in shift through their gates |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk and 56 pclk cycles after both resets |
| Coverage | 90% of lines and branches | top 99.5% of lines and 97.5% of branches, tile 98.9% and 95.0%, no exclusions |
| Mutants | 85% of 30 and 70% of 20 caught | top 90% (27 of 30) and 90% (18 of 20), tile 93% (28 of 30) and 100% |
| Bench time | eight runs under 40 s, under 25 s asked | 23.0 s at the top and 33.4 s at the tile in R10 (26.8 s and 37.2 s in R9, with a CI run beside it); the tile is over the 25 s asked |
| Hand-off | delivered sets within 0.5 ps, scorer views within 1% of the period, no supply pin under an obstruction, pins those of 1.2 | 0.000 ps in all 12 sessions; views within 4.1 ps; 0 of 80 and 0 of 501 supply shapes covered; 255 and 258 pins and both sizes equal to release 1.2's abstracts |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN on the power goal alone, 27 checks pass |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the power goal and the tile's report, 27 checks pass |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, project checks pass | R9: 53 minutes beside a CI run; both levels open on power alone, every project check passes. R10 under the release bars (48 minutes): both levels fail on the power goals alone, the record matches |

The tile
port budgets were revised once, from flat run F1
(`runs/budget_revision_ports.txt`), and every run is listed with its change
in `runs/README.rst`. The spare groups, decap cells and revision tie pairs of
both levels are drawn in `doc/figures/gbdt_tile_spares.png` and
`doc/figures/gbdt_scorer_spares.png` (release 1.1's layouts).

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (eight runs, all passing), constraints for both modes at both
levels with `scan_en` timed in shift, both levels to GDS through an ECO
stage on the routed database, flat timing across both levels and the single
revision of the tile port budgets, the proofs beside the surviving mutants,
the hand-off files and their checks, release 1.0, release 1.1 with its
spare groups, decap and `REVISION` register, release 1.2, the first fix
in metal alone, and release 1.3 with its SRAM clock gates, apart from its
power targets. Open: the power of both levels on the sustained stream
(`signoff/pending`); the testbench is locked, so the new mutant survivors
stand as listed weaknesses.

RTL freeze: the RTL is frozen as of commit b7111f4 (specification, section
9.4). Three changes were made since. For release 1.1 the APB slave gained the
read-only `REVISION` register, because release 1.0 had no revision that a
metal change could alter. For release 1.2 the APB bridge gained
`STATUS.empty`, because `drained` leaves out results waiting on `m_axis_`
and software had no bit that says every result has left before it stops
the clock or resets the core; the top connects the bridge's one new input
to `m_axis_tvalid`, and `REVISION` moved to 1.1.1. For release 1.3 every
SRAM clock pin of the tile gained a clock gate, and 17 groups of tile
registers that idle on the sustained stream gained gates too, because the
SRAM clock pins toggled in every cycle while the macros were accessed in 43
to 87% of them; `REVISION` moved to 1.3.0. An RTL change needs a reason
from a report, a review or a failing test, and CI measures coverage.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both
levels and its mutant check at the top, synthesis and placement of the tile with
its stage checks in both modes, the floorplan and scan check, equivalence of
the placed tile netlist with the RTL, early sign-off at both levels, the
broadcast latency trace and the four-state reset simulation. It took 17.0
minutes on 15 cores at commit c33d3f0, beside a sign-off run.

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make eco-tile`, `make eco-top` | the ECO stage on a level's routed database (part of each level's flow) |
| `make signoff` | release 1.3: both levels from the RTL to GDS, whole sign-off of each, then the project's checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | delivered constraint sets, abstracts, timing views, netlists, SPEF and GDS of both levels, flat timing reports and their checks, in `build/handoff/` (see *Rotala-GBDT scorer: integration notes*) |
| `make proof` | the proofs beside the surviving mutants, each with a task that must fail (needs sby) |
| `make flat-timing check-clock` | flat timing of both levels and the clock skew and insertion check |
| `make -k checks` | broadcast latency, top outline, SLVT share, reset and scan simulations, spare groups and revision tie pairs, IR sum, decap, and the SRAM clock check on the gate-level workload run |
| `make check-sram-clocks-faults` | the SRAM clock check on two copies of the tile netlist with one gate's enable tied open and shut, each of which must fail it |
| `make sram-slack` | slack at the tile's SRAM pins, tile alone (`SRAM_SLACK_TILE` reads another build) |
| `make pictures` | the routed top and the tile's SRAM clock gates in `doc/figures/` |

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
| `formal/` | Murphi models of the miss queue and bank arbitration, and the proofs beside the surviving mutants |
| `constraints/`, `flow/` | constraints by mode, layout scripts by level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
