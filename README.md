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

![Routed top, runs S5 and R3](doc/figures/gbdt_scorer_routed.png)

*The routed top (run S5, the same layout as release run R3): eight tiles in
two rows, the lower row flipped about the spine that holds the broadcast,
reduction and result logic, the fabric port on the west edge, APB and scan on
the south edge. The power grid is hidden.*

**Release 1.0, signed off.** `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of commit 1941315 rebuilt both levels to GDS, gave SIGNOFF PASS
under the release bars for the tile (28 checks) and the top (29 checks), and
passed every project check. `make handoff` on the same build delivered and
checked the hand-off files (run R3). `signoff/pending` is empty. The RTL is
frozen (see Status).

## Release 1.0

| Item | Release |
|---|---|
| Commit | 1941315 (RTL of b7111f4) |
| Runs that sign it off | R3: `make signoff SIGNOFF_FLAGS=--release` (38 minutes) and `make handoff` (1 minute) from a clean clone on 15 cores; record in `runs/r3_release.rst` |
| Signed off | both levels under the sign-off command's release bars (function, logic, layout, decks, timing in both modes at SS and FF with extracted wires and 5% OCV, power, IR drop, project checks), flat timing of both levels in both modes, the scan shift of all ten chains, the hand-off constraint sets and the scorer's views |
| Resting on estimates | SRAM timing and power (typical views only, 10% derate), IR drop (typical SRAM power, each tile's current on its middle line), per-level extraction with no coupling across the tile edge, DRC on the windows that sign-off samples (286 of 1,430 at the top, 36 of 132 in the tile), the scan shift simulation without delays |
| Open | none in `signoff/pending`. Listed weaknesses: one tile mutant that the bench's two-state simulator cannot see (survivor 3, `runs/b6_survivors.rst`), bench time under 25 s in every run measured but with little margin on a loaded machine, and miss queue entries 2 to 15 that never fill (design review V2, about 4,600 cells, kept in the frozen RTL) |

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*). Every figure below is from the release run R3 at commit
1941315. Runs are recorded in `runs/`.

| Target | Specification | Measured (R3) |
|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C; hold at FF | +51.8 ps setup at SS, +11.8 ps hold at FF in func; +5,637 ps and +11.8 ps in shift, with `scan_en` timed |
| Core clock, top | as above | +16.6 ps setup at SS, +7.8 ps hold at FF in func; +101.4 ps and +7.8 ps in shift, with `scan_en` timed |
| Flat timing, both levels | setup and hold met in both modes, all eight tiles | func: +17.1 ps setup at SS, +7.1 ps hold at FF; shift: +97.9 ps and +7.1 ps; every tile port +166 ps setup and +34 ps hold or better |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) |
| Worst bank placement | scores correctly | 44.17 cycles a document, all 96 scores correct |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) |
| Tile size | about 23,000 cells planned, 12 to 16 trees | 21,669 cells after synthesis at 16 trees, 25,726 as placed |
| Top size | about 13,000 cells planned | 9,486 cells after synthesis, 14,010 as placed; 219,818 cells in all as placed |
| Tile outline | 12,600 um2 at most | 115 x 109 um (12,535 um2), 53.0% of the core placed |
| Top outline | 138,000 um2 at most, about 2.2:1, channels at most 12 um | 544.32 x 252.45 um (137,414 um2, 2.16:1), channels 8.1 um, lower row MX |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.44%, top 1.30% from the bumps, sum 1.74% (estimates on typical SRAM views) |
| Clock skew and insertion | skew in a tile 50 ps, tile offset 60 ps, insertion 700 ps | 22.9 ps, 24.3 ps, 542 ps at SS |
| Scan | full scan, every chain shifts | 10 chains shift at their traced lengths (tiles 4,991 each, top 3,627 and 126) |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk and 56 pclk cycles after both resets |
| Coverage | 90% of lines and branches | top 99.5% of lines and 99.1% of branches, tile 98.9% and 98.2%, no exclusions |
| Mutants | 85% of 30 and 70% of 20 caught | top 93% (28 of 30) and 90% (18 of 20), tile 90% (27 of 30) and 100%; of the seven left, six are proved to change no port |
| Bench time | eight runs under 40 s, under 25 s asked | 17.8 s at the top and 23.6 s at the tile under the release run's load |
| Hand-off | delivered sets within 0.5 ps, scorer views within 1% of the period | 0.000 ps in all 12 sessions; views within 6.0 ps |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 28 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, project checks pass | both levels PASS, every check passes, 38 minutes |

Power on the sustained workload is 416 mW at TT (tile 50.9 mW), an estimate
with 3 mW for each active SRAM.

The layouts of R3 are byte for byte those of runs T8 and S5. The tile port
budgets were revised once, from flat run F1 (`runs/budget_revision_ports.txt`),
and runs before R3 are listed with their changes in `runs/README.rst`.

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (eight runs, all passing), constraints for both modes at both
levels with `scan_en` timed in shift, both levels to GDS through an ECO
stage on the routed database, flat timing across both levels and the single
revision of the tile port budgets, the proofs beside the surviving mutants,
the hand-off files and their checks, and release 1.0.

RTL freeze: the RTL is frozen as of commit b7111f4, whose change the routed
top's setup report asked for (specification, section 9.4). From here on an
RTL change needs a reason from a report, a review or a failing test, and CI
measures coverage.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both
levels and its mutant check at the top, synthesis and placement of the tile with
its stage checks in both modes, the floorplan and scan check, equivalence of
the placed tile netlist with the RTL, early sign-off at both levels, the
broadcast latency trace and the four-state reset simulation. It took about
11 minutes on 15 cores at the last landing.

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make eco-tile`, `make eco-top` | the ECO stage on a level's routed database (part of the flow) |
| `make signoff` | both levels to GDS, whole sign-off of each, then the project's checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | delivered constraint sets, abstracts, timing views, netlists, SPEF and GDS of both levels, flat timing reports and their checks, in `build/handoff/` (see *Rotala-GBDT scorer: integration notes*) |
| `make proof` | the proofs beside the surviving mutants, each with a task that must fail (needs sby) |
| `make flat-timing check-clock` | flat timing of both levels and the clock skew and insertion check |
| `make -k checks` | broadcast latency, top outline, SLVT share, reset and scan simulations, IR sum |

Required tools: the `signoff` command (sign-off), Verilator 5, Python 3.11,
OpenROAD for pictures, rumur for `make model`, sby for `make proof`, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Build products go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, walk lane, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file: `common/`, `tile/`, `top/` |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/`, `model/` | testbench, generated cases, reference model and model compiler |
| `formal/` | Murphi models of the miss queue and bank arbitration, and the proofs beside the surviving mutants |
| `constraints/`, `flow/` | constraints by mode, layout scripts by level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
