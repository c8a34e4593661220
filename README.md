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

![Routed top, run S5](doc/figures/gbdt_scorer_routed.png)

*The routed top (run S5): eight tiles in two rows, the lower row flipped about
the spine that holds the broadcast, reduction and result logic, the fabric
port on the west edge, APB and scan on the south edge. The power grid is
hidden.*

**Signed off.** `make signoff` from a clean clone of commit 03e2e5c rebuilt
both levels to GDS, gave SIGNOFF PASS for the tile (27 checks) and the top
(29 checks), and passed every project check (run R2). `signoff/pending` is
empty. The RTL is frozen (see Status).

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*). Each measured figure names the run that made it; runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C; hold at FF | +51.8 ps setup at SS, +11.8 ps hold at FF, routed and extracted, both modes | T8 |
| Core clock, top | as above | +16.6 ps setup at SS, +7.8 ps hold at FF, routed and extracted, both modes | S5 |
| Flat timing, both levels | setup and hold met in both modes, all eight tiles | func: +17.1 ps setup at SS, +7.1 ps hold at FF; shift: +97.9 ps and +7.1 ps; every tile port +166 ps setup and +34 ps hold or better | F2 |
| Tile port budgets | revised once from the flat slacks | revised from run F1, slacks before and after in `runs/budget_revision_ports.txt` | F1, F2 |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) | S5 |
| Worst bank placement | scores correctly | 44.17 cycles a document, all scores correct | B2 |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) | S5 |
| Tile size | about 23,000 cells, 12 to 16 trees | 21,669 cells after synthesis at 16 trees | T8 |
| Top size | about 13,000 cells | 9,486 cells after synthesis | S5 |
| Tile utilization | 53% | 53.0% placed, 115 x 109 um | T8 |
| Top outline | about 2.2:1, channels at most 12 um, lower row MX | 544.3 x 252.5 um (2.16:1), channels 8.1 um, lower row MX | S5 |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) | T8, S5 |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.44%, top 1.30% from the bumps, sum 1.74% (estimates on typical SRAM views) | T8, S5 |
| Clock skew and insertion | skew in a tile 50 ps, tile offset 60 ps, insertion 700 ps | 22.9 ps, 24.3 ps, 542 ps at SS | F2 |
| Scan | full scan, every chain shifts | 11 chains shift at their traced lengths (tile 4,991, top 3,627 and 126) | T8, S5 |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk cycles after both resets | RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches, no exclusions | B6 |
| Mutants | 85% of 30 and 70% of 20 caught | top draw 93% (28 of 30) and 90% (18 of 20); tile draw 90% and 100%; of the seven left, six are proved to change no port | B6 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | T8, R2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S5, R2 |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, project checks pass | both levels PASS, every check passes, 37 minutes | R2 |

Power on the sustained workload is 415 mW at TT (tile 50.8 mW), an estimate
with 3 mW for each active SRAM.

Runs T8, S5 and F2, and the project's checks on their build, were made from
commit 1ea7e5a (the RTL of b7111f4). Run R2 rebuilt the same layouts byte for
byte from a clean clone of commit 03e2e5c. Run F1 was made from commit e0210b6 on
the layouts before the budget revision, and runs B2 and earlier are listed
with their changes in `runs/README.rst`.

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (eight runs, all passing), constraints for both modes at both
levels, both levels to GDS, flat timing across both levels and the single
revision of the tile port budgets, and sign-off of both levels.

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
broadcast latency trace and the four-state reset simulation. It takes about
about 16 minutes on 15 cores (clean clone).

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make signoff` | both levels to GDS, whole sign-off of each, then the project's checks |
| `make handoff` | tile abstract, timing views and constraints, top netlist and GDS, SPEF of both, flat timing reports, in `build/handoff/` |
| `make flat-timing check-clock` | flat timing of both levels and the clock skew and insertion check |
| `make -k checks` | broadcast latency, top outline, SLVT share, reset and scan simulations, IR sum |

Required tools: the `signoff` command (sign-off), Verilator 5, Python 3.11,
OpenROAD for pictures, rumur for `make model`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
`tools/README.rst`. Build products go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, walk lane, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file: `common/`, `tile/`, `top/` |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/`, `model/` | testbench, generated cases, reference model and model compiler |
| `formal/` | Murphi models of the miss queue and bank arbitration |
| `constraints/`, `flow/` | constraints by mode, layout scripts by level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
