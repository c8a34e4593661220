#!/usr/bin/env python3
# ==========================================================================
# cone_diff.py  Changed register cones between two netlists
# ==========================================================================
"""For every register, output port and macro input, collect the leaves of
its fan-in cone (registers, ports, macro outputs and tie cells) in two
netlists of one design, and list the ends whose leaves differ. Scan pins
are left out, as with scan_en at 0, and so are the ports and cells that
scan insertion and layout add. Tie cells count as constants, but for those kept by name, such as the
revision ties. Equal leaves do not prove equal logic: the equivalence check
decides that."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_verilog  # noqa: E402

SCAN_PINS = {"SE", "SI"}
TIES = {"TIEHIx1", "TIELOx1"}


def plain(name):
    return name.replace("\\", "")


def read(path, cells, top, kept_ties, skipped_ports, skipped_cells, macros):
    module = read_verilog(path).get(top)
    if module is None:
        raise ReadError("%s has no module %s" % (path, top))
    drivers = {}
    ends = {}
    for instance in module.instances:
        name = plain(instance["name"])
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped_cells):
            continue
        cell = cells.get(instance["master"])
        if cell is None:
            raise ReadError("%s: no Liberty cell %s for %s" % (path, instance["master"], name))
        base = instance["master"].split("_ASAP7")[0]
        block = instance["master"] in macros or cell["memory"]
        for pin, bits in instance["pins"].items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise ReadError("%s: %s has no pin %s" % (path, instance["master"], pin))
            for bit in bits:
                if direction == "output":
                    if base in TIES and not re.search(kept_ties, name):
                        drivers[bit] = ("leaf", "constant %d" % (base == "TIEHIx1"))
                    elif cell["sequential"] or block or base in TIES:
                        drivers[bit] = ("leaf", "%s/%s" % (name, pin))
                    else:
                        drivers[bit] = ("gate", instance)
        if cell["sequential"] or block:
            kind = "macro" if block else "register"
            for pin, bits in instance["pins"].items():
                if cell["pins"].get(pin) != "input" or pin in SCAN_PINS:
                    continue
                if kind == "register" and pin not in cell["next_state"]:
                    continue
                ends["%s %s/%s" % (kind, name, pin)] = bits
    for port, direction in module.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_ports):
            continue
        for bit in module.bits(port):
            if direction == "input":
                drivers[bit] = ("leaf", "port %s" % bit)
            else:
                ends["port %s" % bit] = [bit]
    assigns = dict(module.assigns)
    return drivers, ends, assigns, cells


def leaves(bits, drivers, assigns, cells):
    found = set()
    gates = 0
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("1'b"):
            found.add("constant %s" % bit)
            continue
        if bit in assigns:
            stack.append(assigns[bit])
            continue
        driver = drivers.get(bit)
        if driver is None:
            found.add("undriven %s" % bit)
        elif driver[0] == "leaf":
            found.add(driver[1])
        else:
            instance = driver[1]
            gates += 1
            cell = cells[instance["master"]]
            for pin, pin_bits in instance["pins"].items():
                if cell["pins"].get(pin) == "input":
                    stack.extend(pin_bits)
    return found, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the release that is fixed")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty, repeatable")
    parser.add_argument("--expect", action="append", default=[], help="end expected to change, repeatable")
    parser.add_argument("--kept-ties", default=r"u_revision_bit", help="tie cells kept by name (regular expression)")
    parser.add_argument("--skip-port", action="append", default=[], help="port added after synthesis (pattern)")
    parser.add_argument("--skip-cell", action="append", default=[], help="cell added after synthesis (pattern)")
    parser.add_argument("--macro", action="append", default=[], help="hardened block, whose pins end cones")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        old = read(args.old, cells, args.top, args.kept_ties, args.skip_port, args.skip_cell, args.macro)
        new = read(args.new, cells, args.top, args.kept_ties, args.skip_port, args.skip_cell, args.macro)
    except (ReadError, OSError) as error:
        print("cone_diff FAIL: %s" % error)
        return 1

    failed = False
    for side, (mine, theirs) in (("old", (old, new)), ("new", (new, old))):
        missing = sorted(set(mine[1]) - set(theirs[1]))
        for end in missing:
            print("cone_diff: %s is only in the %s netlist" % (end, side))
            failed = True

    if failed:
        print("cone_diff FAIL: the netlists' ends differ")
    changed = []
    for end in sorted(set(old[1]) & set(new[1])):
        old_leaves, old_gates = leaves(old[1][end], old[0], old[2], cells)
        new_leaves, new_gates = leaves(new[1][end], new[0], new[2], cells)
        if old_leaves != new_leaves:
            changed.append(end)
            print("cone_diff: %s changed, %d gates and %d leaves before, %d gates and %d leaves after"
                  % (end, old_gates, len(old_leaves), new_gates, len(new_leaves)))
            for leaf in sorted(old_leaves - new_leaves):
                print("    leaf dropped  %s" % leaf)
            for leaf in sorted(new_leaves - old_leaves):
                print("    leaf added    %s" % leaf)
    print("cone_diff: %d ends compared, %d changed" % (len(set(old[1]) & set(new[1])), len(changed)))
    if args.expect and sorted(args.expect) != changed:
        print("cone_diff FAIL: changed ends differ from the %d expected" % len(args.expect))
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
