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

![Routed top, run R4](doc/figures/gbdt_scorer_routed.png)

*The routed top of release 1.1 (run R4): eight tiles in two rows, the lower
row flipped about the spine that holds the broadcast, reduction and result
logic, the fabric port on the west edge, APB and scan on the south edge. The
power grid is hidden. Release 1.2 keeps its cells and its wiring on M5 and
above.*

**Release 1.2, signed off.** Release 1.2 adds `STATUS.empty` and moves
`REVISION` to 1.1.1, in metal alone on the signed-off layout of release
1.1. The tile is unchanged. The top keeps every cell, place, pin and the
outline of release 1.1, and M5 to M9 with their vias; only 14 nets change,
on M1 to M4 (*Rotala-GBDT scorer: specification*, section 4.4).
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 9060ba4
rebuilt release 1.1's layouts from commit 47b0a45, checked them against
their committed SHA-256 sums, applied the fix, gave SIGNOFF PASS under the
release bars for the tile (29 checks) and the top (31 checks, the `frozen`
check among them) and passed every project check, and `make handoff` on the
same build delivered and checked the hand-off files (run R5).
`signoff/pending` is empty.

![Patched region of the top, run R5](doc/figures/gbdt_scorer_fix_1_2.png)

*The west part of the top of release 1.2 (0 to 55 um by 30 to 130 um, run
R5), with the other signal wires hidden. The 14 changed nets are drawn
whole in green, kept wire and new, and spare group 03 (middle) and the
revision tie pairs (bottom) in yellow. The long vertical net is the address
decode from y = 50 um, which keeps its wire and gains a branch to group 03;
the net to the upper left is the output register's valid near the west
edge.*

## Releases

Each release is listed below with the commit it was built from, the runs
that sign it off and what was left open. Every release builds from its
commit: `make signoff` in a checkout of that commit builds that release.
On the current commit it builds release 1.2.

| Item | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Commit | 1941315 (RTL of b7111f4) | 47b0a45 | 9060ba4 (fix in metal on 47b0a45) |
| Change | first release | spare cell groups at both levels, decap sized by the supply's target impedance, the `REVISION` register on 24 kept tie pairs, abstracts cut clear of their supply pins | `STATUS.empty` (drained and no result waiting on `m_axis_`) and `REVISION` 1.1.1, in metal alone on the top of 1.1: five cells of spare group 03 and the bit 0 tie pair, 14 nets on M1 to M4, every cell, pin and upper layer kept |
| Runs that sign it off | R3: `make signoff SIGNOFF_FLAGS=--release` (38 minutes) and `make handoff` (1 minute) from a clean clone on 15 cores, `runs/r3_release.rst` | R4: the same two commands from a clean clone on 15 cores (42 minutes and 1 minute), `runs/r4_release.rst` | R5: the same two commands from a clean clone on 15 cores, which also rebuild release 1.1 from its commit as the start, `runs/r5_release.rst`; the stage's trials M1 to M6, `runs/m1_metal_fix.rst`; bench B8 |
| Signed off | both levels under the release bars (function, logic, layout, decks, timing in both modes at SS and FF with extracted wires and 5% OCV, power, IR drop, project checks), flat timing in both modes, the scan shift of all ten chains, the hand-off files | the same, and the spare groups and decap of both levels and the revision tie pairs of the top | the same, with the start's SHA-256 sums, the changed cones, and the `frozen` check of base layers, pins, outline and M5 to M9 with their vias against release 1.1 |
| Resting on estimates | SRAM timing and power (typical views, 10% derate), IR drop (typical SRAM power, each tile's current on its middle line), per-level extraction, DRC on the windows that sign-off samples, scan shift without delays | the same, and the decap rule's cell power, which leaves out the SRAMs | the same as 1.1 |
| Open | none in `signoff/pending`; listed weaknesses: tile mutant survivor 3 that the two-state simulator cannot see, bench time near 25 s on a loaded machine, miss queue entries 2 to 15 that never fill (design review V2) | none in `signoff/pending`; listed weaknesses: thin hold margins in shift (+3.4 ps in the tile, `scan_en` into an SRAM write enable at FF) and thin setup at the fabric inputs (+11.3 ps), bench time of 24.8 s at the tile under the release run's load, tile mutant survivor 3, miss queue entries 2 to 15 that never fill, top pin positions on the west edge moved by up to 5.4 um from release 1.0 (run H3) | none in `signoff/pending`; listed weaknesses: those of 1.1, with the top's fabric input setup at +9.8 ps (+11.3 in 1.1, a move of the port budgets' reference register), and a bench that cannot tell `empty` from one that lags `m_axis_tvalid` by one `clk` cycle |

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*). Every figure below is from the release run R5 at commit
9060ba4. Runs are recorded in `runs/`, and `runs/r5_release.rst` gives each
figure beside its release 1.1 value.

| Target | Specification | Measured (R5) |
|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C; hold at FF | +33.7 ps setup at SS, +11.6 ps hold at FF in func; +5,632 ps and +3.4 ps in shift, with `scan_en` timed |
| Core clock, top | as above | +9.8 ps setup at SS, +7.0 ps hold at FF in func; +214.3 ps and +7.0 ps in shift, with `scan_en` timed |
| Flat timing, both levels | setup and hold met in both modes, all eight tiles | func: +10.3 ps setup at SS, +9.0 ps hold at FF; shift: +197.8 ps and +9.0 ps |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) |
| Worst bank placement | scores correctly | 44.17 cycles a document, all 96 scores correct |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) |
| Tile size | about 23,000 cells planned, 12 to 16 trees | 21,669 cells after synthesis at 16 trees, 27,071 as placed (26,735 without spares and their ties) |
| Top size | about 13,000 cells planned | 9,545 cells after synthesis of the 1.2 RTL, 15,078 as placed (14,742 without spares and their ties, 5 spares now in use); 231,646 cells in all as placed |
| Tile outline | 12,600 um2 at most | 115 x 109 um (12,535 um2), 53.3% of the core placed, decap not counted |
| Top outline | 138,000 um2 at most, about 2.2:1, channels at most 12 um | 544.32 x 252.45 um (137,414 um2, 2.16:1), channels 8.1 um, lower row MX |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.44%, top 1.30% from the bumps, sum 1.74% (estimates on typical SRAM views) |
| Clock skew and insertion | skew in a tile 50 ps, tile offset 60 ps, insertion 700 ps | 26.4 ps, 25.7 ps, 549 ps at SS |
| Spare cells | groups at both levels, 1% of placed cells at least, every placed cell within 40 um of a group | tile 24 groups, 288 spare and 48 tie cells, 1.08%, 28.3 um; top 24 groups, 283 spare cells left after the fix used 5 of group 03 (7 left there), 1.92%, 32.3 um |
| Decap | target impedance at the core clock: 20.3 pF in the tile, 53.1 pF in the top | 20.30 pF (41% of the tile's whitespace) and 53.10 pF (24% of the top's) |
| Revision | `REVISION` reads 1.1.1, each bit on a kept tie pair | 0x00010101 in every bench run and in gate simulation; bit 0 moved to its tie-high cell in metal; 24 pairs whole, side by side beside the APB read data registers |
| Scan | full scan, every chain shifts | 10 chains shift at their traced lengths (tiles 4,991 each, top 3,627 and 126); spare flops outside the chains |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk and 56 pclk cycles after both resets |
| Coverage | 90% of lines and branches | top 99.5% of lines and 99.1% of branches, tile 98.9% and 98.2%, no exclusions |
| Mutants | 85% of 30 and 70% of 20 caught | top 93% (28 of 30) and 90% (18 of 20), tile 90% (27 of 30) and 100%; of the seven left, six are proved to change no port |
| Bench time | eight runs under 40 s, under 25 s asked | 22.4 s at the top and 15.4 s at the tile under the release run's load |
| Hand-off | delivered sets within 0.5 ps, scorer views within 1% of the period, no supply pin under an obstruction, top pins those of 1.1 | 0.000 ps in all 12 sessions; views within 3.4 ps; 0 of 80 and 0 of 501 supply shapes covered; 258 pins and the size equal to release 1.1's abstract |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks |
| Fix in metal | base layers, pins and outline of 1.1, M5 and above unchanged, fix on spares only | `frozen`: 0 cells added, removed, resized or moved, 0 changes to base layers, pins, outline and M5 to M9 with V4 to V8; 14 nets on M1 to M4; `equiv` and `rtl` prove the patched netlist; start DEFs match their SHA-256 sums |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, project checks pass | both levels PASS, every check passes, 39 minutes with the rebuild of release 1.1 |

Power on the sustained workload is 416 mW at TT (tile 50.9 mW), an estimate
with 3 mW for each active SRAM.

The layouts of R5 are byte for byte those of run M6 (top) and of release
1.1 (tile). The tile port
budgets were revised once, from flat run F1 (`runs/budget_revision_ports.txt`),
and every run is listed with its change in `runs/README.rst`. The spare
groups, decap cells and revision tie pairs of both levels are drawn in
`doc/figures/gbdt_tile_spares.png` and `doc/figures/gbdt_scorer_spares.png`.

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (eight runs, all passing), constraints for both modes at both
levels with `scan_en` timed in shift, both levels to GDS through an ECO
stage on the routed database, flat timing across both levels and the single
revision of the tile port budgets, the proofs beside the surviving mutants,
the hand-off files and their checks, release 1.0, release 1.1 with its
spare groups, decap and `REVISION` register, and release 1.2, the first fix
in metal alone.

RTL freeze: the RTL is frozen as of commit b7111f4 (specification, section
9.4). Two changes were made since. For release 1.1 the APB slave gained the
read-only `REVISION` register, because release 1.0 had no revision that a
metal change could alter. For release 1.2 the APB bridge gained
`STATUS.empty`, because `drained` leaves out results waiting on `m_axis_`
and software had no bit that says every result has left before it stops
the clock or resets the core; the top connects the bridge's one new input
to `m_axis_tvalid`, and `REVISION` moved to 1.1.1. An RTL change needs a
reason from a report, a review or a failing test, and CI measures coverage.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both
levels and its mutant check at the top, synthesis and placement of the tile with
its stage checks in both modes, the floorplan and scan check, equivalence of
the placed tile netlist with the RTL, early sign-off at both levels, the
broadcast latency trace and the four-state reset simulation. It took 10.7
minutes on 15 cores at the last landing (commit 9060ba4).

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views (a new layout of the current netlist, which no release since 1.1 uses) |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make eco-tile`, `make eco-top` | the ECO stage on a level's routed database (part of the tile's flow; the top's runs only on a new layout of the top) |
| `make signoff` | release 1.2: the tile to GDS, the top by the fix in metal on release 1.1's layout, whole sign-off of each, then the project's checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make release-base check-start` | release 1.1 exported from commit 47b0a45 into `build/release_1.1/src` and built there by its own make, and its final DEFs and this build's tile checked against `flow/release_1.1.sha256` |
| `make cones-top` | the register cones that the new RTL changes, against the netlist of release 1.1 |
| `make metal-top` | the fix in metal (`flow/gbdt_scorer/fix_1_2.tcl`) applied, routed and spliced into release 1.1's top |
| `make handoff` | delivered constraint sets, abstracts, timing views, netlists, SPEF and GDS of both levels, flat timing reports and their checks, in `build/handoff/` (see *Rotala-GBDT scorer: integration notes*) |
| `make proof` | the proofs beside the surviving mutants, each with a task that must fail (needs sby) |
| `make flat-timing check-clock` | flat timing of both levels and the clock skew and insertion check |
| `make -k checks` | broadcast latency, top outline, SLVT share, reset and scan simulations, spare groups and revision tie pairs, IR sum |

`make signoff` and `make handoff` need a clone with the project's history,
since the top starts from release 1.1 rebuilt from its commit. Required
tools: git, the `signoff` command (sign-off), Verilator 5, Python 3.11,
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
