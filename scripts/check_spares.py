#!/usr/bin/env python3
# ==========================================================================
# check_spares.py  Spare cell groups and revision ties of a layout
# ==========================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import ReadError, read_def, read_def_nets, read_lef_macros  # noqa: E402

# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------
MAX_DISTANCE_UM = 40.0
MIN_SHARE_PCT   = 1.0

# Kind, master and the tie net of the inputs
KINDS = {
    "inv_1":   ("INVx2_ASAP7_75t_R",   "low"),
    "inv_2":   ("INVx2_ASAP7_75t_R",   "low"),
    "buf_1":   ("BUFx2_ASAP7_75t_R",   "low"),
    "buf_2":   ("BUFx2_ASAP7_75t_R",   "low"),
    "nand2_1": ("NAND2x1_ASAP7_75t_R", "high"),
    "nand2_2": ("NAND2x1_ASAP7_75t_R", "high"),
    "nor2_1":  ("NOR2x1_ASAP7_75t_R",  "low"),
    "nor2_2":  ("NOR2x1_ASAP7_75t_R",  "low"),
    "aoi21":   ("AOI21x1_ASAP7_75t_R", "high"),
    "oai21":   ("OAI21x1_ASAP7_75t_R", "high"),
    "xor2":    ("XOR2x1_ASAP7_75t_L",  "low"),
    "flop":    ("SDFHx1_ASAP7_75t_R",  "low"),
}
TIES = {
    "tie_high": ("TIEHIx1_ASAP7_75t_R", "high", "H"),
    "tie_low":  ("TIELOx1_ASAP7_75t_R", "low",  "L"),
}

# Signal pins of each master
INPUTS = {
    "INVx2": ["A"], "BUFx2": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
    "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"], "XOR2x1": ["A", "B"],
    "SDFHx1": ["CLK", "D", "SE", "SI"],
}
OUTPUTS = {"SDFHx1": ["QN"]}

SPARE         = re.compile(r"^spare_(\d+)_(\w+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Revision ties: a pair for each bit, named by the bit's instance
REVISION      = re.compile(r"^(.*u_revision_bit.*)\.u_tie_(high|low)$")
REVISION_TIES = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
READ_DATA     = re.compile(r"^u_apb_slave\.apb_prdata")


def base_name(master):
    return master.split("_ASAP7")[0]


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []

    def fail(self, line):
        self.failures.append(line)
        print("  FAIL: %s" % line)


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def cell_centre(component, macros):
    left, bottom, right, top = cell_box(component, macros)
    return (left + right) / 2, (bottom + top) / 2


def read_used(path):
    """Spare pins that a fix in metal puts on a signal, from its patch
    script: (instance, pin) to net."""
    used = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError("cannot read the patch %s (%s)" % (path, error))
    for line in lines:
        match = re.match(r"^\s*fix_(?:free_input|connect|move)\s+\{?([^\s}]+)\}?\s+(\w+)\s+(\S+)", line)
        if match and SPARE.match(match.group(1)):
            used[(match.group(1), match.group(2))] = match.group(3)
    if not used:
        raise ReadError("the patch %s uses no spare cell" % path)
    return used


def check_groups(design, nets, members, macros, used, report):
    """Contents, masters, ties and open outputs of every group, with the
    pins that a fix uses on its own nets; returns the place of each group,
    the count of spare logic cells left and of those used."""
    components = design["components"]
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = match.groups()
        if kind not in KINDS and kind not in TIES:
            report.fail("%s is no kind of spare cell" % name)
            continue
        groups.setdefault(group, {})[kind] = component

    numbers = sorted(int(group) for group in groups)
    if not numbers:
        report.fail("no spare cell groups")
        return {}, 0
    for missing in sorted(set(range(numbers[-1] + 1)) - set(numbers)):
        report.fail("group %02d is missing (groups run from 00 to %02d)" % (missing, numbers[-1]))

    places = {}
    logic = 0
    taken = {}
    for group in sorted(groups):
        cells = groups[group]
        high, low = "spare_%s_high" % group, "spare_%s_low" % group
        for kind in list(KINDS) + list(TIES):
            name = "spare_%s_%s" % (group, kind)
            expected = (KINDS.get(kind) or TIES.get(kind))[0]
            if kind not in cells:
                report.fail("group %s has no %s (%s)" % (group, kind, expected))
                continue
            component = cells[kind]
            if component["master"] != expected:
                report.fail("%s is %s, not %s" % (name, component["master"], expected))
                continue
            if component["status"] is None:
                report.fail("%s is not placed" % name)
            master = base_name(expected)
            if kind in TIES:
                _, level, pin = TIES[kind]
                net = nets.get((name, pin))
                if net != "spare_%s_%s" % (group, level):
                    report.fail("%s/%s drives %s, not spare_%s_%s" % (name, pin, net or "no net", group, level))
                continue
            pins_used = {pin: net for (cell, pin), net in used.items() if cell == name}
            if pins_used:
                taken.setdefault(group, []).append(kind)
            else:
                logic += 1
            tie = "spare_%s_%s" % (group, KINDS[kind][1])
            for pin in INPUTS[master] + OUTPUTS.get(master, ["Y"]):
                if pin in pins_used and nets.get((name, pin)) != pins_used[pin]:
                    report.fail("%s/%s is on %s, the fix puts it on %s"
                                % (name, pin, nets.get((name, pin)) or "no net", pins_used[pin]))
            for pin in INPUTS[master]:
                if pin in pins_used:
                    continue
                net = nets.get((name, pin))
                if net != tie:
                    if kind == "flop" and pin in ("SI", "SE"):
                        report.fail("%s/%s is on %s, so the spare flop is on a scan chain" % (name, pin, net or "no net"))
                    else:
                        report.fail("%s/%s is on %s, not on its own tie net %s" % (name, pin, net or "no net", tie))
            for pin in OUTPUTS.get(master, ["Y"]):
                if pin in pins_used:
                    continue
                net = nets.get((name, pin))
                if net is not None:
                    report.fail("%s/%s is on net %s, but spare outputs stay open" % (name, pin, net))

        # Each tie net holds its tie cell and its own group's inputs alone.
        for net in (high, low):
            for component, pin in members.get(net, []):
                match = SPARE.match(plain(component))
                if not match or match.group(1) != group:
                    report.fail("tie net %s also reaches %s/%s" % (net, component, pin))

        boxes = [cell_box(cell, macros) for cell in cells.values()
                 if cell["status"] is not None and cell["master"] in macros]
        if boxes:
            places[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                             (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    for group in sorted(groups):
        if group in taken:
            print("  group %s: %d spare logic cells used (%s), %d left"
                  % (group, len(taken[group]), ", ".join(taken[group]), len(KINDS) - len(taken[group])))
    return places, logic, sum(len(kinds) for kinds in taken.values())


def check_chains(paths, report):
    """Spare flops named in the traced scan chain files."""
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            report.fail("cannot read the scan chain %s (%s)" % (path, error))
            continue
        for line in lines:
            words = line.split()
            if words and not line.startswith("#") and SPARE.match(plain(words[-1])):
                report.fail("%s is on the scan chain of %s" % (words[-1], path))


def check_revision(design, macros, expected, report):
    """Each bit's tie pair: both cells, their masters, fixed, abutting in
    one row with one orientation."""
    pairs = {}
    for name, component in design["components"].items():
        match = REVISION.match(plain(name))
        if match:
            pairs.setdefault(match.group(1), {})[match.group(2)] = (name, component)
    if len(pairs) != expected:
        report.fail("%d revision bits with tie cells, %d expected" % (len(pairs), expected))

    boxes = []
    for bit in sorted(pairs):
        pair = pairs[bit]
        broken = False
        for level in ("high", "low"):
            if level not in pair:
                report.fail("revision bit %s has no tie %s cell" % (bit, level))
                broken = True
                continue
            name, component = pair[level]
            if component["master"] != REVISION_TIES[level]:
                report.fail("%s is %s, not %s" % (name, component["master"], REVISION_TIES[level]))
                broken = True
            elif component["status"] != "FIXED":
                report.fail("%s is %s, not fixed" % (name, component["status"] or "unplaced"))
                broken = True
        if broken:
            continue
        (_, high), (_, low) = pair["high"], pair["low"]
        high_width = macros[high["master"]]["size"][0]
        low_width = macros[low["master"]]["size"][0]
        abutting = (abs(high["x"] + high_width - low["x"]) < 1e-6 or abs(low["x"] + low_width - high["x"]) < 1e-6)
        if high["y"] != low["y"] or high["orient"] != low["orient"] or not abutting:
            report.fail("revision bit %s is split: tie high at %.3f %.3f %s, tie low at %.3f %.3f %s"
                        % (bit, high["x"], high["y"], high["orient"], low["x"], low["y"], low["orient"]))
            continue
        boxes.append((min(high["x"], low["x"]), high["y"], max(high["x"] + high_width, low["x"] + low_width),
                      high["y"] + macros[high["master"]]["size"][1]))
    if not boxes:
        return
    block = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    print("  revision ties: %d pairs whole, block %.2f %.2f to %.2f %.2f um"
          % (len(boxes), *block))
    readers = [cell_centre(c, macros) for n, c in design["components"].items()
               if READ_DATA.match(plain(n)) and c["status"] is not None and c["master"] in macros]
    if readers:
        x = sum(point[0] for point in readers) / len(readers)
        y = sum(point[1] for point in readers) / len(readers)
        gap = math.hypot((block[0] + block[2]) / 2 - x, (block[1] + block[3]) / 2 - y)
        print("  revision ties: block middle %.1f um from the middle of the %d read data registers" % (gap, len(readers)))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a level's layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of the kit, repeatable")
    parser.add_argument("--chain", action="append", default=[], help="traced scan chain file, repeatable")
    parser.add_argument("--revision-pairs", type=int, default=0, help="revision tie pairs expected")
    parser.add_argument("--used", help="patch script of a fix in metal, whose spare pins are on its nets")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM, help="um")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE_PCT, help="percent of placed cells")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_file)
        wanted = {name for name in design["components"] if SPARE.match(plain(name))}
        nets, members = read_def_nets(args.def_file, wanted, lambda net: SPARE.match(plain(net)) is not None)
        used = read_used(args.used) if args.used else {}
    except ReadError as error:
        print("spares FAIL: %s" % error)
        return 1
    name = design["name"]
    print("%s: %s" % (name, args.def_file))

    # Placed cells
    cells = []
    unsized = set()
    for component_name, component in design["components"].items():
        master = component["master"]
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master) or component_name in wanted:
            continue
        if master not in macros or not macros[master]["size"]:
            unsized.add(master)
            continue
        if component["status"] is None:
            report.fail("%s is not placed" % component_name)
            continue
        cells.append((component_name, cell_centre(component, macros)))
    if unsized:
        report.fail("no LEF size for %s" % ", ".join(sorted(unsized)))

    places, logic, in_use = check_groups(design, nets, members, macros, used, report)
    check_chains(args.chain, report)
    if args.revision_pairs:
        check_revision(design, macros, args.revision_pairs, report)

    # Inventory
    inventory = {}
    for component_name in wanted:
        master = design["components"][component_name]["master"]
        inventory[master] = inventory.get(master, 0) + 1
    print("  %-22s %6s" % ("spare master", "cells"))
    for master in sorted(inventory):
        print("  %-22s %6d" % (master, inventory[master]))
    print("  %-6s %9s %9s" % ("group", "x um", "y um"))
    for group in sorted(places):
        print("  %-6s %9.2f %9.2f" % (group, *places[group]))

    # Share and distance
    share = 100.0 * logic / len(cells) if cells else 0.0
    print("  placed cells %d without the spares, %d with them; %d spare logic cells, %d used by a fix and %d tie cells"
          " in %d groups" % (len(cells), len(cells) + len(wanted), logic, in_use, len(wanted) - logic - in_use,
                             len(places)))
    if share < args.min_share:
        report.fail("spare logic cells are %.2f%% of the placed cells, below %.2f%%" % (share, args.min_share))
    farthest, farthest_cell = 0.0, None
    if places:
        for component_name, (x, y) in cells:
            nearest = min(math.hypot(x - gx, y - gy) for gx, gy in places.values())
            if nearest > farthest:
                farthest, farthest_cell = nearest, component_name
    if farthest > args.max_distance:
        report.fail("%s is %.1f um from the nearest group, over %.1f um" % (farthest_cell, farthest, args.max_distance))
    print("  share %.2f%% (at least %.2f%%), largest distance %.1f um at %s (at most %.1f um)"
          % (share, args.min_share, farthest, farthest_cell, args.max_distance))

    if report.failures:
        print("spares FAIL: %s, %d rules broken" % (name, len(report.failures)))
        return 1
    print("spares pass: %s, %d groups, %d spare logic cells, %.2f%% of %d placed cells, largest distance %.1f um"
          % (name, len(places), logic, share, len(cells), farthest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
