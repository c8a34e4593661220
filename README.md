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

![Routed scoring tile, run T6](doc/figures/gbdt_tile_routed.png)

*The routed scoring tile (run T6): node banks along the north edge, leaf bank
between the pairs, feature stores on the west and east edges, all signal pins
on the south edge facing the spine.*

**The design is not signed off.** The scoring tile is signed off: its whole
sign-off run gives SIGNOFF PASS (run T7). The top is routed to GDS and its
checks pass DRC, LVS, timing, gate-level runs, power and levels, but its IR
drop (2.14%) misses its 2.0% share, and flat timing across the two levels is
not run. `signoff/pending` lists every open item.

## Targets

The targets come from the specification (*Rotala-GBDT scorer:
specification*). Each measured figure names the run that made it; runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C; hold at FF | +77.4 ps setup at SS, +12.6 ps hold at FF, routed and extracted, both modes | T6 |
| Core clock, top | as above | +5.3 ps setup at SS, +2.8 ps hold at FF, routed and extracted | S3 |
| Sustained rate | 40 cycles a document or fewer | 36.99 cycles a document (workload run) | B2 |
| Worst bank placement | scores correctly | 44.17 cycles a document, all scores correct | B2 |
| Broadcast latency | at most 6 cycles, equal at every tile | 5 edges at all eight tiles (netlist trace) | T3, S2 |
| Tile size | about 23,000 cells, 12 to 16 trees | 21,675 cells after synthesis at 16 trees | T3 |
| Top size | about 13,000 cells | 9,683 cells after synthesis | S2 |
| Tile utilization | 53% | 53% placed, 54.4% routed, 115 x 109 um | T3, T6 |
| Top outline | about 2.2:1, channels at most 12 um, lower row MX | 544.3 x 252.5 um (2.16:1), channels 8.1 um, lower row MX | S2 |
| SLVT share | at most 25% of cells at each level | 0% (LVT and RVT only) | T3, S2 |
| Reset, four states | no control output unknown after reset | none unknown for 600 clk cycles after both resets | RTL |
| Mutants | 85% of 30 and 70% of 20 caught | top draw 87% (26 of 30) and 90% (18 of 20); tile draw 87% (26 of 30) and 100% | B5 |
| Setup and hold, both modes, flat | met at SS and FF, all eight tiles | not run yet | \- |
| Static IR drop | 0.5% tile, 2.0% top, 2.5% per rail | tile 0.44%, top 2.14% (missed), sum 2.58% (estimates on typical SRAM views) | T7, S4 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | T7 |
| Top sign-off | SIGNOFF PASS | not yet: DRC, LVS, slack, clocks, gate-level runs, power and levels pass; IR drop 2.14% open | S3, S4 |

## Status

Closed: the specification and interface, the design review, the model check
of the miss queue protocol, the full RTL of both levels, the self-checking
testbench (eight runs, all passing, mutant bars met at both levels),
constraints for both modes at both levels, both levels through routing, GDS
and a whole sign-off run, and the tile's sign-off.

Open: the top's IR drop and a whole top run after its fix, flat timing across both levels, the tile port
budget revision, RTL freeze, and the project's own scripts for scan shift and
clock skew.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels
and its mutant check at the top, synthesis and placement of the tile with
its stage checks in both modes, the floorplan and scan check, equivalence of
the placed tile netlist with the RTL, early sign-off at both levels, the
broadcast latency trace and the four-state reset simulation. It takes about
20 minutes on 15 cores.

Other targets:

| Target | Result |
|---|---|
| `make place-tile views-tile` | tile through placement, and its LEF and timing views |
| `make place-top` | top through placement on the tile views |
| `make check-floorplan-tile` | placed tile held to its floorplan and scan targets |
| `make model` | the two Murphi models of the miss queue protocol (outside CI) |
| `make -k checks` | broadcast latency, top outline, SLVT share and the four-state reset simulation |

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
