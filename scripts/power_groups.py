#!/usr/bin/env python3
# ==========================================================================
# power_groups.py  Sign-off power of one level, by logic group
# ==========================================================================
"""Groups the cells of a sign-off run's power table by function.

A register, macro, clock gate, clock buffer or spare cell takes its group
from its name. Every other cell takes the group that most of its fanout
power belongs to, walked back from the registers and macros, so a cone of
logic counts with the registers that it feeds. Clock buffers are grouped
by their depth below the clock port and by whether a gate lies above them.

Activity comes from the same run's annotation: the share of cycles in which
a register is clocked is its clock pin's rate over the clock's, and the
share in which its output changes is its output's rate over the clock
frequency.
"""

import argparse
import collections
import re
import sys

# --------------------------------------------------------------------------
# Groups by level
# --------------------------------------------------------------------------
TILE_GROUPS = [
    (r"^u_lane_[ab]\.u_miss_queue\.", "Miss queues"),
    (r"^u_lane_[ab]\.s1_", "Lane stage 1 (node request)"),
    (r"^u_lane_[ab]\.s2_", "Lane stage 2 (node read)"),
    (r"^u_lane_[ab]\.s3_", "Lane stage 3 (feature select)"),
    (r"^u_lane_[ab]\.s4_", "Lane stage 4 (compare)"),
    (r"^u_lane_[ab]\.s\d+_", "Lane stages, other"),
    (r"^u_lane_[ab]\.(accumulator|u_sum_gate)", "Lane accumulators"),
    (r"^u_lane_[ab]\.", "Lane tree registers"),
    (r"^u_hot_tier\.", "Hot tier"),
    (r"^u_feature_cache\.", "Split-feature cache"),
    (r"^(g_bank\[\d\]\.u_arbiter|u_leaf_arbiter)\.", "Bank arbiters"),
    (r"^u_load_port\.", "Load port"),
    (r"^u_feature_input\.", "Stream input"),
    (r"^u_score_output\.", "Score output"),
    (r"^reset_n", "Reset"),
]

TOP_GROUPS = [
    (r"^u_stream_input\.", "Stream input"),
    (r"^u_broadcast\.(root|spine|column)_feature", "Feature stations"),
    (r"^u_broadcast\.(root|spine|column)_load", "Load stations"),
    (r"^u_broadcast\.", "Broadcast, other"),
    (r"^u_score_collect\.g_tile\[", "Score FIFOs"),
    (r"^u_score_collect\.g_column\[", "Return stations"),
    (r"^u_score_collect\.", "Score collection, other"),
    (r"^u_reduction\.", "Reduction"),
    (r"^u_stream_output\.", "Stream output"),
    (r"^u_loader\.", "Loader"),
    (r"^u_apb_(bridge|slave)\.|^g_revision|^u_revision", "APB registers"),
    (r"^u_reset_ctrl\.", "Reset control"),
    (r"^u_tile_\d", "Tiles (own figure)"),
]

# Logic into a macro or a tile counts apart, since their power is their own
BOUNDARIES = {"SRAM macros": "SRAM inputs", "Tiles (own figure)": "Drivers of tile inputs"}

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAP|FILL)")


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_power(path):
    table = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise ReadError(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ReadError(f"{path}:{number}: {len(fields)} fields")
                table[fields[0]] = (fields[1], float(fields[5]))
    except OSError as error:
        raise ReadError(str(error))
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("foreach"):
                    break
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise ReadError(f"{path}:{number}: unparsed line")
                name = match.group(1).replace("\\", "")
                rates[name] = float(match.group(2))
    except OSError as error:
        raise ReadError(str(error))
    if "clk" not in rates:
        raise ReadError(f"{path}: no activity for clk")
    return rates


CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(str(error))
    body = text[text.index(");", text.index("module")) + 2:]
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = CELL.match(statement + ";")
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, nets in PIN.findall(match.group(3)):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{} ").split(",") if net.strip()]
        cells[name] = (match.group(1), pins)
    if not cells:
        raise ReadError(f"{path}: no cells read")
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
    return cells, ports


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------
def named_group(name, cell, rules):
    if PHYSICAL.match(cell) or PHYSICAL.match(name):
        return "Decap, taps and fill"
    if name.startswith("spare_") or cell.startswith("TIE") and name.startswith("spare"):
        return "Spares"
    if cell.startswith("fake"):
        return "SRAM macros"
    if cell.startswith("ICG"):
        return "SRAM clock gates" if cell.startswith("ICGx4") else "Register clock gates"
    if SEQUENTIAL.match(cell):
        for pattern, group in rules:
            if re.search(pattern, name):
                return group
        return "Registers, other"
    if cell == "gbdt_tile":
        return "Tiles (own figure)"
    return None


def group_cells(cells, ports, power, rules):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    groups = {}
    for name, (cell, _pins) in cells.items():
        group = named_group(name, cell, rules)
        if group:
            groups[name] = group

    # clock tree by depth below the port or a gate
    for name, (cell, pins) in cells.items():
        if not name.startswith(("clkbuf", "clkload")):
            continue
        depth, gated, here, root = 0, False, name, ""
        while True:
            net = (cells[here][1].get("A") or [""])[0]
            above = drivers.get(net)
            if above is None:
                root = net
                break
            if cells[above][0].startswith("ICG"):
                gated = True
                break
            depth += 1
            here = above
        if name.startswith("clkbuf_sram"):
            groups[name] = "Clock buffers of the SRAM gates"
        elif gated:
            groups[name] = "Clock tree behind gates"
        else:
            groups[name] = f"Clock tree of {root}, level {depth}"

    # logic takes the group of the fanout that draws most
    pending = [name for name in cells if name not in groups]
    weight = {}
    for _round in range(64):
        left = []
        for name in pending:
            cell, pins = cells[name]
            votes = collections.Counter()
            unresolved = False
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for sink in (sink for net in nets for sink in sinks.get(net, [])):
                    if sink in groups:
                        vote = groups[sink]
                        if vote in BOUNDARIES:
                            votes[BOUNDARIES[vote]] += 1e-12
                        else:
                            votes[vote] += weight.get(sink, power.get(sink, ("", 0.0))[1]) + 1e-12
                    else:
                        unresolved = True
            if unresolved and _round < 63:
                left.append(name)
                continue
            if votes:
                groups[name] = votes.most_common(1)[0][0]
            elif any(net.split("[")[0] in ports for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets):
                groups[name] = "Output port drivers"
            else:
                groups[name] = "Logic without load"
            weight[name] = power.get(name, ("", 0.0))[1] + sum(votes.values())
        if not left:
            break
        pending = left
    return groups


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
def summarize(cells, power, rates, groups, clock_rate):
    figures = collections.OrderedDict()
    for name, (cell, watts) in power.items():
        group = groups.get(name)
        if group is None:
            group = named_group(name, cell, []) or "Not in the netlist"
        entry = figures.setdefault(group, {"power": 0.0, "cells": 0, "flops": 0, "clocked": 0.0, "changed": 0.0})
        entry["power"] += watts
        entry["cells"] += 1
        if SEQUENTIAL.match(cell) and not name.startswith("spare_"):
            entry["flops"] += 1
            entry["clocked"] += rates.get(f"{name}.CLK", 0.0) / (2 * clock_rate)
            output = "QN" if f"{name}.QN" in rates else "Q"
            entry["changed"] += rates.get(f"{name}.{output}", 0.0) / clock_rate
        elif group != "SRAM macros" and name in cells:
            outputs = [pin for pin in cells[name][1] if pin in OUTPUT_PINS]
            if outputs:
                entry.setdefault("outputs", 0)
                entry["outputs"] += 1
                entry.setdefault("toggles", 0.0)
                entry["toggles"] += rates.get(f"{name}.{outputs[0]}", 0.0) / clock_rate
    return figures


def write_table(figures, title):
    rows = []
    logic_total = 0.0
    for group, entry in sorted(figures.items(), key=lambda item: -item[1]["power"]):
        if group in ("SRAM macros", "Tiles (own figure)"):
            continue
        logic_total += entry["power"]
        if entry["flops"]:
            clocked = f"{100 * entry['clocked'] / entry['flops']:.1f}"
            changed = f"{100 * entry['changed'] / entry['flops']:.1f}"
        elif entry.get("outputs"):
            clocked = "\\-"
            changed = f"{100 * entry['toggles'] / entry['outputs']:.1f}"
        else:
            clocked = changed = "\\-"
        rows.append((group, f"{1e6 * entry['power']:.1f}", f"{entry['cells']:,}", f"{entry['flops']:,}", clocked, changed))
    rows.append(("Total", f"{1e6 * logic_total:.1f}", f"{sum(e['cells'] for g, e in figures.items() if g not in ('SRAM macros', 'Tiles (own figure)')):,}",
                 f"{sum(e['flops'] for e in figures.values()):,}", "", ""))
    header = ("Group", "Power (uW)", "Cells", "Flops", "Clocked (%)", "Changes (%)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", ".. table::", "", "   " + rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append("   " + rule)
    return "\n".join(line.rstrip() for line in lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--title", default="")
    parser.add_argument("--cells", help="write each cell's group to this file")
    arguments = parser.parse_args()

    try:
        power = read_power(f"{arguments.run}/power/instances.tsv")
        rates = read_activity(f"{arguments.run}/activity/activity.tcl")
        cells, ports = read_netlist(f"{arguments.run}/layout/final.v")
    except ReadError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    rules = TILE_GROUPS if arguments.level == "tile" else TOP_GROUPS
    groups = group_cells(cells, ports, power, rules)
    missing = [name for name in power if name not in cells and not PHYSICAL.match(power[name][0])]
    if missing:
        print(f"power_groups: {len(missing)} powered instances not in the netlist, e.g. {missing[:3]}", file=sys.stderr)
        return 1
    figures = summarize(cells, power, rates, groups, 1.0 / (arguments.period_ns * 1e-9))
    sys.stdout.write(write_table(figures, arguments.title))
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            for name in sorted(groups):
                handle.write(f"{name}\t{cells[name][0]}\t{groups[name]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
