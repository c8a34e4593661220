#!/usr/bin/env python3
# ==========================================================================
# handoff_harness.py  Harness netlist and constraints for a timing view
# ==========================================================================

import argparse
import re
import sys


class HarnessError(Exception):
    pass


# --------------------------------------------------------------------------
# Harness netlist
# --------------------------------------------------------------------------
# The harness has the block's own ports, each wired to the pin of the same
# name, so that the block's constraints apply to it unchanged.
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def block_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*(endmodule|wire|\w+\s+\S+\s*\()", line) and not DECLARATION.match(line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, width, name = match.groups()
                ports.append((direction, (width or "").strip(), name))
    if not ports:
        raise HarnessError(f"{netlist}: no ports of module {top}")
    return ports


def write_netlist(args):
    ports = block_ports(args.netlist, args.top)
    lines = [f"// Harness of {args.top}, written by scripts/handoff_harness.py",
             f"module {args.top}_harness ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.top} u_block (\n{connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Harness constraints
# --------------------------------------------------------------------------
# The delivered constraints count each budget from the clock arrival at a
# register inside the block, which a harness does not have. Each such delay
# takes that arrival as a number instead: an input is launched at the
# reference pin's late arrival for setup and its early one for hold, and an
# output is captured at its early arrival for setup and its late one for
# hold. The routed netlist is timed under the same numbers, which it needs
# because the reference pin would also earn it a reconvergence credit that
# no view can carry.
#
# For the view, the derates on the tiles and the SRAMs go, since those are
# inside it. The check arcs of the view carry the derates of the session
# that wrote it, but its delay arcs carry none, so the global derate stays.
REFERENCE = re.compile(r"^reference (\S+) (\S+) (\S+)$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*) "
                        r"-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def read_references(path):
    references = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "# end":
                ended = True
            match = REFERENCE.match(line)
            if match:
                name, early, late = match.groups()
                references[name] = (float(early), float(late))
    if not ended:
        raise HarnessError(f"{path}: report has no end line")
    return references


def write_constraints(args):
    references = read_references(args.report)
    lines = [f"# Constraints of {args.top} for its {args.form}, with each budget as a number,",
             f"# written by scripts/handoff_harness.py from {args.sdc}",
             f"# and the reference arrivals of {args.report}."]
    shifted = 0
    with open(args.sdc) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if args.form == "view" and line.startswith("current_design"):
                line = f"current_design {args.top}_harness"
            elif args.form == "view" and line.startswith("set_timing_derate") and "[get_" in line:
                continue
            elif "-reference_pin" in line:
                match = PORT_DELAY.match(line)
                if not match:
                    raise HarnessError(f"{args.sdc}: unparsed line '{line}'")
                command, value, options, pin, target = match.groups()
                if pin not in references:
                    raise HarnessError(f"{args.sdc}: no arrival for reference pin {pin}")
                early, late = references[pin]
                late_side = "-max" in options.split()
                if "-max" not in options.split() and "-min" not in options.split():
                    raise HarnessError(f"{args.sdc}: delay without -min or -max: '{line}'")
                if command == "set_input_delay":
                    value = float(value) + (late if late_side else early)
                else:
                    value = float(value) - (early if late_side else late)
                line = f"{command} {value:.4f} {options} {target}"
                shifted += 1
            lines.append(line)
    if not shifted:
        raise HarnessError(f"{args.sdc}: no delay with a reference pin")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--out", required=True)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--report", required=True)
    constraints.add_argument("--top", required=True)
    constraints.add_argument("--form", choices=("netlist", "view"), required=True)
    constraints.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "netlist":
            write_netlist(args)
        else:
            write_constraints(args)
    except (HarnessError, OSError) as error:
        print(f"handoff_harness: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
