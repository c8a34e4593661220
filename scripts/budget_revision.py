#!/usr/bin/env python3
# ==========================================================================
# budget_revision.py  Tile port budgets from the flat slacks
# ==========================================================================

import argparse
import math
import re
import sys

# --------------------------------------------------------------------------
# Interfaces of the tile
# --------------------------------------------------------------------------
# Each interface gets one budget, set by its worst port in its worst
# placement. Patterns are matched in order against the port name.
INTERFACES = [
    ("feature inputs",  "input",  re.compile(r"^feat_")),
    ("load inputs",     "input",  re.compile(r"^load_(valid|write|space|addr|wdata)")),
    ("reset",           "input",  re.compile(r"^rst_n$")),
    ("scan input",      "input",  re.compile(r"^scan_in$")),
    ("load outputs",    "output", re.compile(r"^load_(rvalid|rdata)")),
    ("score outputs",   "output", re.compile(r"^score_")),
    ("scan output",     "output", re.compile(r"^scan_out$")),
]

# At 1200 MHz the load interfaces are split into their control and data
# ports, whose paths inside the tile differ by up to 160 ps, so that one
# budget for both does not fail the tile alone.
SPLIT_LOAD = [
    ("load control inputs", "input",  re.compile(r"^load_(valid|write)$")),
    ("load data inputs",    "input",  re.compile(r"^load_(space|addr|wdata)")),
    ("load valid output",   "output", re.compile(r"^load_rvalid$")),
    ("load data outputs",   "output", re.compile(r"^load_rdata")),
]

TILE_LINE = re.compile(r"^port (\S+)\s+(input|output)\s+(\S+)\s+(\S+)$")


class ReadError(Exception):
    pass


def read_tile(path):
    ports = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line in ("# port_slack", ""):
                continue
            if line == "# end":
                ended = True
                continue
            match = TILE_LINE.match(line)
            if not match:
                raise ReadError(f"{path}: unparsed line: {line}")
            name, direction, setup, _ = match.groups()
            ports[name] = (direction, None if setup == "INF" else float(setup))
    if not ended:
        raise ReadError(f"{path}: cut short (no '# end')")
    return ports


def read_flat(path):
    ports = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["port", "direction", "setup"]:
            raise ReadError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.split(None, 8)
            if len(fields) != 9:
                raise ReadError(f"{path}: unparsed line: {line.strip()}")
            name, direction, setup, instance, _, hold = fields[:6]
            ports[name] = (direction, None if setup == "none" else float(setup), instance,
                           None if hold == "none" else float(hold))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="port slack of the tile alone, func at SS")
    parser.add_argument("--flat", required=True, help="flat port table")
    parser.add_argument("--budget-before", type=float, required=True,
                        help="input and output budget (ps) under which the tile alone was timed")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--after", help="flat port table after the revision, for the record")
    parser.add_argument("--split-load", action="store_true",
                        help="budget the load interfaces' control and data ports apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tile = read_tile(args.tile)
        flat = read_flat(args.flat)
        after = read_flat(args.after) if args.after else {}
    except (OSError, ReadError) as error:
        print(f"budget revision FAIL: {error}")
        return 1

    interfaces = INTERFACES
    if args.split_load:
        interfaces = [entry for entry in INTERFACES if not entry[0].startswith("load ")]
        interfaces[1:1] = SPLIT_LOAD

    worst = {}
    rows = []
    problems = []
    for name in sorted(tile, key=lambda port: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", port)]):
        direction, tile_slack = tile[name]
        if tile_slack is None:
            continue
        interface = next((label for label, way, pattern in interfaces
                          if way == direction and pattern.match(name)), None)
        if interface is None:
            problems.append(f"port {name} ({direction}) belongs to no interface")
            continue
        if name not in flat or flat[name][1] is None:
            problems.append(f"port {name} has no flat setup slack")
            continue
        if args.after and (name not in after or after[name][1] is None):
            problems.append(f"port {name} has no flat setup slack after the revision")
            continue
        flat_slack, instance = flat[name][1], flat[name][2]

        # Slack alone is period less budget less inside; flat it is period
        # less the real outside less inside.
        outside = args.budget_before + tile_slack - flat_slack
        rows.append((interface, name, tile_slack, flat_slack, instance, outside, flat[name][3],
                     after[name][1] if args.after else None, after[name][3] if args.after else None))
        if interface not in worst or outside > worst[interface][0]:
            worst[interface] = (outside, name, instance)

    for label, _, _ in interfaces:
        if label not in worst:
            problems.append(f"interface {label} has no timed port")
    if problems:
        for problem in problems:
            print(f"budget revision FAIL: {problem}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/budget_revision.py: flat setup slack (ps) of each tile port\n")
        handle.write("# in its worst placement, func at SS, the outside delay it implies, and the\n")
        handle.write("# flat hold slack at FF; with --after, both again after the revision.\n")
        handle.write(f"{'interface':<20}{'port':<18}{'alone':>9}{'flat':>9} {'at':<9}{'outside':>9}{'hold':>9}"
                     + (f"{'after':>9}{'hold':>9}" if args.after else "") + "\n")
        for interface, name, tile_slack, flat_slack, instance, outside, hold, later, later_hold in rows:
            handle.write(f"{interface:<20}{name:<18}{tile_slack:>9.1f}{flat_slack:>9.1f} {instance:<9}{outside:>9.1f}{hold:>9.1f}"
                         + (f"{later:>9.1f}{later_hold:>9.1f}" if args.after else "") + "\n")
        handle.write("\n")
        handle.write(f"{'interface':<20}{'worst outside':>14}{'budget':>8}{'alone after':>12}  port\n")
        for label, direction, _ in interfaces:
            outside, name, instance = worst[label]
            budget = math.ceil((outside + args.margin) / 10.0) * 10
            # The tile alone keeps its slack less the budget's growth.
            alone_after = min(row[2] - (budget - args.budget_before) for row in rows if row[0] == label)
            if alone_after < 0:
                problems.append(f"interface {label}: the tile alone would miss by {-alone_after:.1f} ps at {budget} ps")
            handle.write(f"{label:<20}{outside:>14.1f}{budget:>8d}{alone_after:>12.1f}  {name} at {instance}\n")

    with open(args.out) as handle:
        print(handle.read().split("\n\n", 1)[1].rstrip())
    for problem in problems:
        print(f"budget revision FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
