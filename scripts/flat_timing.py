#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py  Tables and limits of the flat timing sessions
# ==========================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_verilog  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
TILES       = ["u_tile_%d" % index for index in range(8)]
GROUPS      = ["top"] + TILES
CHECKS      = ["setup", "hold"]
SESSION     = re.compile(r"^(?P<mode>[a-z]+)_(?P<corner>[a-z]+)$")

NUMBER      = r"-?\d+(?:\.\d+)?"
SLACK       = r"(?:%s|INF)" % NUMBER
NAME        = r"\S+"

# Line forms of each report. Any other line fails the run.
LINES = {
    "annotation": {
        "count":  re.compile(r"^(?P<key>unannotated_drivers|unannotated_loaded) (?P<value>\d+)$"),
        "driver": re.compile(r"^loaded_driver (?P<name>%s)$" % NAME),
    },
    "timing": {
        "total":  re.compile(r"^total (?P<check>setup|hold) (?P<wns>%s) (?P<tns>%s)$" % (NUMBER, NUMBER)),
        "group":  re.compile(r"^group (?P<group>%s) +(?P<check>setup|hold) +(?P<wns>%s) +(?P<tns>%s) +"
                             r"(?P<count>\d+) +(?P<failing>\d+)$" % (NAME, SLACK, NUMBER)),
    },
    "ports": {
        "port":   re.compile(r"^port (?P<port>%s) +(?P<direction>input|output) +(?P<instance>%s) +"
                             r"(?P<setup>%s) +(?P<hold>%s) (?P<value>[-01X])$" % (NAME, NAME, SLACK, SLACK)),
    },
    "clock": {
        "register":  re.compile(r"^register (?P<clock>%s) +(?P<group>%s) +(?P<early>%s) +(?P<late>%s) "
                                r"(?P<pin>%s)$" % (NAME, NAME, NUMBER, NUMBER, NAME)),
        "unclocked": re.compile(r"^unclocked (?P<clock>%s) (?P<pin>%s)$" % (NAME, NAME)),
        "tile_pin":  re.compile(r"^tile_pin (?P<clock>%s) +(?P<group>%s) +(?P<early>%s) +(?P<late>%s)$"
                                % (NAME, NAME, NUMBER, NUMBER)),
    },
}


class Fail(Exception):
    pass


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
def read_report(session, kind):
    """Rows of one report as (form, fields). The report must open with its
    kind and close with '# end'."""
    path = os.path.join(session, "reports", kind + ".rpt")
    if not os.path.isfile(path):
        raise Fail("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# " + kind:
        raise Fail("%s does not open with '# %s'" % (path, kind))
    if lines[-1] != "# end":
        raise Fail("%s is cut short (no '# end')" % path)
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        for form, pattern in LINES[kind].items():
            match = pattern.match(line)
            if match:
                rows.append((form, match.groupdict()))
                break
        else:
            raise Fail("%s:%d: unparsed line: %s" % (path, number, line))
    return rows


def slack(text):
    return math.inf if text == "INF" else float(text)


def session_name(session):
    name = os.path.basename(os.path.normpath(session))
    if not SESSION.match(name):
        raise Fail("session folder %s is not named MODE_CORNER" % session)
    return name


def show(value):
    return "none" if value == math.inf else "%.2f" % value


# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
def spef_nets(path, design):
    """Names of the nets that a SPEF file describes, unescaped."""
    names, nets = {}, set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line.startswith("*DESIGN "):
                if line.split(None, 1)[1].strip().strip('"') != design:
                    raise Fail("%s describes %s, not %s" % (path, line.split(None, 1)[1].strip(), design))
            elif re.match(r"^\*\d+ ", line) and not nets:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return nets


def check_coverage(design, netlist, spef, failures):
    """Every net of the netlist with two or more connections must be in the
    SPEF file. A net that crosses into a tile and lacks its piece on one side
    is otherwise timed as the shorter wire, with no warning."""
    try:
        module = read_verilog(netlist).get(design)
    except ReadError as error:
        raise Fail(str(error))
    if module is None:
        raise Fail("%s holds no module %s" % (netlist, design))
    connections = {}
    for name in module.ports:
        for bit in module.bits(name):
            connections[bit] = connections.get(bit, 0) + 1
    for instance in module.instances:
        for bits in instance["pins"].values():
            for bit in bits:
                connections[bit] = connections.get(bit, 0) + 1
    nets = spef_nets(spef, design)
    missing = sorted(bit for bit, count in connections.items() if count > 1 and not bit.startswith("1'b")
                     and bit not in nets)
    if missing:
        failures.append("%s: %d nets have no parasitics in %s (%s)" % (
            design, len(missing), spef, ", ".join(missing[:5])))
    return len(nets)


# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
def read_timing(session, name, failures):
    """Totals and groups of one session, checked against each other."""
    annotation = dict((fields["key"], int(fields["value"]))
                      for form, fields in read_report(session, "annotation") if form == "count")
    if set(annotation) != {"unannotated_drivers", "unannotated_loaded"}:
        raise Fail("%s: annotation counts missing" % name)
    if annotation["unannotated_loaded"]:
        failures.append("%s: %d loaded nets have no parasitics" % (name, annotation["unannotated_loaded"]))

    totals, groups = {}, {}
    for form, fields in read_report(session, "timing"):
        if form == "total":
            totals[fields["check"]] = (float(fields["wns"]), float(fields["tns"]))
        else:
            key = (fields["group"], fields["check"])
            if key in groups:
                raise Fail("%s: group %s %s given twice" % (name, *key))
            groups[key] = (slack(fields["wns"]), float(fields["tns"]), int(fields["count"]))
    for check in CHECKS:
        if check not in totals:
            raise Fail("%s: no total %s slack" % (name, check))
    expected = {(group, check) for group in GROUPS for check in CHECKS}
    if set(groups) != expected:
        raise Fail("%s: groups %s missing, %s unexpected" % (
            name, sorted(expected - set(groups)), sorted(set(groups) - expected)))

    # The groups must add up to the timer's own totals.
    for check in CHECKS:
        wns, tns = totals[check]
        group_wns = min(groups[(group, check)][0] for group in GROUPS)
        group_tns = sum(groups[(group, check)][1] for group in GROUPS)
        if abs(group_wns - wns) > 0.002:
            raise Fail("%s: worst %s slack of the groups %.3f against %.3f in total" % (name, check, group_wns, wns))
        if abs(group_tns - tns) > 0.01 + 0.0005 * sum(groups[(group, check)][2] for group in GROUPS):
            raise Fail("%s: %s TNS of the groups %.3f against %.3f in total" % (name, check, group_tns, tns))
        for group in GROUPS:
            if groups[(group, check)][2] == 0:
                raise Fail("%s: no timed %s endpoint in %s" % (name, check, group))
    return totals, groups


def read_ports(session, name, failures):
    """Slack of every tile port at every instance of one session."""
    ports = {}
    for form, fields in read_report(session, "ports"):
        port = ports.setdefault(fields["port"], {"direction": fields["direction"], "instances": {}})
        if port["direction"] != fields["direction"]:
            raise Fail("%s: port %s changes direction" % (name, fields["port"]))
        if fields["instance"] in port["instances"]:
            raise Fail("%s: port %s of %s given twice" % (name, fields["port"], fields["instance"]))
        setup, hold, value = slack(fields["setup"]), slack(fields["hold"]), fields["value"]
        if (setup == math.inf or hold == math.inf) and value not in "01":
            failures.append("%s: %s/%s has no %s path and no constant value" % (
                name, fields["instance"], fields["port"], "setup" if setup == math.inf else "hold"))
        port["instances"][fields["instance"]] = (setup, hold, value)
    if not ports:
        raise Fail("%s: no tile ports" % name)
    for port_name, port in ports.items():
        missing = sorted(set(TILES) - set(port["instances"]))
        if missing or len(port["instances"]) != len(TILES):
            raise Fail("%s: port %s missing at %s" % (name, port_name, " ".join(missing) or "an instance"))
    return ports


def write_summary(path, sessions):
    with open(path, "w") as handle:
        handle.write("%-6s %-6s %-9s %10s %10s %10s %10s %9s\n" % (
            "mode", "corner", "group", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "endpoints"))
        for name, (totals, groups) in sessions.items():
            mode, corner = name.split("_")
            count = sum(groups[(group, "setup")][2] for group in GROUPS)
            handle.write("%-6s %-6s %-9s %10.2f %10.2f %10.2f %10.2f %9d\n" % (
                mode, corner, "all", totals["setup"][0], totals["setup"][1],
                totals["hold"][0], totals["hold"][1], count))
            for group in GROUPS:
                setup, hold = groups[(group, "setup")], groups[(group, "hold")]
                handle.write("%-6s %-6s %-9s %10s %10.2f %10s %10.2f %9d\n" % (
                    mode, corner, group, show(setup[0]), setup[1], show(hold[0]), hold[1], setup[2]))


def worst_ports(sessions):
    """Worst setup and hold slack of each port over every session and
    instance, with where it was found."""
    names = list(sessions)
    ports = sessions[names[0]]
    for name in names[1:]:
        if set(sessions[name]) != set(ports):
            raise Fail("sessions %s and %s list different tile ports" % (names[0], name))
    table = []
    for port in sorted(ports, key=port_order):
        row = {"port": port, "direction": ports[port]["direction"], "constant": []}
        for index, check in enumerate(CHECKS):
            worst = (math.inf, "-", "-")
            for name in names:
                for instance, figures in sessions[name][port]["instances"].items():
                    if figures[index] < worst[0]:
                        worst = (figures[index], instance, name)
            row[check] = worst
        for name in names:
            values = {figures[2] for figures in sessions[name][port]["instances"].values()}
            if values <= {"0", "1"}:
                row["constant"].append("%s %s" % (name, "/".join(sorted(values))))
        table.append(row)
    return table


def port_order(port):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", port)
    return (match.group(1), int(match.group(2) or 0))


def write_ports(path, table):
    with open(path, "w") as handle:
        handle.write("%-16s %-9s %10s %-9s %-9s %10s %-9s %-9s %s\n" % (
            "port", "direction", "setup", "instance", "session", "hold", "instance", "session", "constant in"))
        for row in table:
            setup, hold = row["setup"], row["hold"]
            handle.write("%-16s %-9s %10s %-9s %-9s %10s %-9s %-9s %s\n" % (
                row["port"], row["direction"], show(setup[0]), setup[1], setup[2],
                show(hold[0]), hold[1], hold[2], ", ".join(row["constant"]) or "-"))


def run_timing(args):
    failures = []
    for design, netlist, spef in args.parasitics:
        print("%s: %d nets in %s" % (design, check_coverage(design, netlist, spef, failures), spef))
    timing, ports = {}, {}
    for session in args.session:
        name = session_name(session)
        if name in timing:
            raise Fail("session %s given twice" % name)
        timing[name] = read_timing(session, name, failures)
        ports[name] = read_ports(session, name, failures)

    os.makedirs(args.out, exist_ok=True)
    write_summary(os.path.join(args.out, "summary.txt"), timing)
    table = worst_ports(ports)
    write_ports(os.path.join(args.out, "ports.txt"), table)

    for name, (totals, groups) in timing.items():
        for (group, check), (wns, tns, count) in sorted(groups.items()):
            if wns < args.min_slack:
                failures.append("%s: %s %s slack %.2f ps (TNS %.2f) below %.2f" % (
                    name, group, check, wns, tns, args.min_slack))
    for row in table:
        for check in CHECKS:
            worst, instance, name = row[check]
            if worst < args.min_slack:
                failures.append("port %s %s slack %.2f ps at %s in %s" % (row["port"], check, worst, instance, name))
        if row["setup"][0] == math.inf and row["hold"][0] == math.inf and not row["constant"]:
            failures.append("port %s has no path in any session" % row["port"])

    for name, (totals, groups) in timing.items():
        print("%-9s setup %8.2f ps  TNS %8.2f   hold %8.2f ps  TNS %8.2f" % (
            name, totals["setup"][0], totals["setup"][1], totals["hold"][0], totals["hold"][1]))
    timed = [row for row in table if row["setup"][0] != math.inf]
    worst_setup = min(timed, key=lambda row: row["setup"][0])
    worst_hold = min(timed, key=lambda row: row["hold"][0])
    print("tile ports: %d, worst setup %.2f ps (%s at %s, %s), worst hold %.2f ps (%s at %s, %s)" % (
        len(table), worst_setup["setup"][0], worst_setup["port"], worst_setup["setup"][1], worst_setup["setup"][2],
        worst_hold["hold"][0], worst_hold["port"], worst_hold["hold"][1], worst_hold["hold"][2]))
    for row in table:
        if row["constant"] and row["setup"][0] == math.inf:
            print("tile port %s has no path, constant in %s" % (row["port"], ", ".join(row["constant"])))
    return failures


# --------------------------------------------------------------------------
# Tile interfaces
# --------------------------------------------------------------------------
# Every tile port belongs to exactly one interface.
INTERFACES = [
    ("feature inputs",         "input",  re.compile(r"^feat_")),
    ("load control inputs",    "input",  re.compile(r"^load_(valid|write)$")),
    ("load data inputs",       "input",  re.compile(r"^load_(space|addr|wdata)\[\d+\]$")),
    ("load read-back outputs", "output", re.compile(r"^load_(rvalid|rdata\[\d+\])$")),
    ("score outputs",          "output", re.compile(r"^score_")),
    ("reset",                  "input",  re.compile(r"^rst_n$")),
    ("scan inputs",            "input",  re.compile(r"^scan_(in|en)$")),
    ("scan output",            "output", re.compile(r"^scan_out$")),
]


def read_port_table(path):
    """Rows of a ports.txt written by the timing command."""
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["port", "direction", "setup"]:
            raise Fail("%s is not a port table" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.split(None, 8)
            if len(fields) != 9:
                raise Fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            figures = [math.inf if text == "none" else float(text) for text in (fields[2], fields[5])]
            rows.append({"port": fields[0], "direction": fields[1],
                         "setup": (figures[0], fields[3], fields[4]), "hold": (figures[1], fields[6], fields[7])})
    if not rows:
        raise Fail("%s lists no ports" % path)
    return rows


def worst_interfaces(rows, path):
    """Worst setup and hold of each interface, with the port's tile and
    session, and the number of its ports."""
    worst = dict((name, {"ports": 0, "setup": (math.inf, "-", "-"), "hold": (math.inf, "-", "-")})
                 for name, direction, pattern in INTERFACES)
    for row in rows:
        found = [name for name, direction, pattern in INTERFACES
                 if direction == row["direction"] and pattern.match(row["port"])]
        if len(found) != 1:
            raise Fail("%s: port %s (%s) is in %d interfaces" % (path, row["port"], row["direction"], len(found)))
        entry = worst[found[0]]
        entry["ports"] += 1
        for check in CHECKS:
            if row[check][0] < entry[check][0]:
                entry[check] = row[check]
    for name, entry in worst.items():
        if not entry["ports"]:
            raise Fail("%s: no port of the %s" % (path, name))
    return worst


def run_interfaces(args):
    tops = []
    for item in args.ports:
        label, _, path = item.partition("=")
        if not label or not path:
            raise Fail("--ports %s is not LABEL=PATH" % item)
        tops.append((label, worst_interfaces(read_port_table(path), path)))

    failures = []
    form = "%-22s %-18s %5s %9s %-9s %-9s %9s %-9s %-9s"
    lines = [(form % ("interface", "top", "ports", "setup", "tile", "session", "hold", "tile", "session")).rstrip()]
    for name, direction, pattern in INTERFACES:
        for label, worst in tops:
            entry = worst[name]
            setup, hold = entry["setup"], entry["hold"]
            lines.append((form % (name, label, entry["ports"], show(setup[0]), setup[1], setup[2],
                                  show(hold[0]), hold[1], hold[2])).rstrip())
            if entry["ports"] != tops[0][1][name]["ports"]:
                failures.append("%s has %d ports in %s and %d in %s" % (
                    name, entry["ports"], label, tops[0][1][name]["ports"], tops[0][0]))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------
def spread(values):
    return min(values), sum(values) / len(values), max(values)


def run_clock(args):
    failures = []
    corners = {}
    for session in args.session:
        name = session_name(session)
        corner = SESSION.match(name).group("corner")
        if corner in corners:
            raise Fail("two sessions at corner %s" % corner)
        registers, pins = {}, {}
        for form, fields in read_report(session, "clock"):
            if form == "unclocked":
                failures.append("%s: register %s of %s has no clock arrival" % (name, fields["pin"], fields["clock"]))
                continue
            early, late = float(fields["early"]), float(fields["late"])
            key = (fields["clock"], fields["group"])
            if form == "register":
                registers.setdefault(key, []).append(((early + late) / 2, late, fields["pin"]))
            else:
                pins[fields["group"]] = (early + late) / 2
        corners[corner] = (name, registers, pins)

    expected = [("clk", group) for group in GROUPS] + [("pclk", "top")]
    insertion_limits = dict((corner, float(limit)) for corner, limit in
                            (item.split(":") for item in args.insertion))
    lines = ["%-8s %-5s %-9s %6s %8s %8s %8s %9s %8s %8s %8s" % (
        "session", "clock", "registers", "count", "min", "mean", "max", "late max", "skew", "offset", "pin")]
    worst = {"skew": None, "offset": None, "insertion": None}
    for corner, (name, registers, pins) in corners.items():
        for key in expected:
            if not registers.get(key):
                raise Fail("%s: no registers of %s in %s" % (name, *key))
        top_mean = spread([mid for mid, late, pin in registers[("clk", "top")]])[1]
        for clock in ("clk", "pclk"):
            groups = [group for group in GROUPS if (clock, group) in registers]
            for group in groups:
                values = registers[(clock, group)]
                low, mean, high = spread([mid for mid, late, pin in values])
                late_max = max(late for mid, late, pin in values)
                offset = "-"
                if clock == "clk" and group != "top":
                    if group not in pins:
                        raise Fail("%s: no clock pin arrival of %s" % (name, group))
                    offset = "%.1f" % (mean - top_mean)
                    earliest = min(values)[2]
                    latest = max(values)[2]
                    track(worst, "skew", high - low, "%s %s, from %s to %s" % (group, name, earliest, latest))
                    track(worst, "offset", abs(mean - top_mean), "%s %s" % (group, name))
                    if high - low > args.tile_skew:
                        failures.append("%s: skew in %s %.1f ps, limit %.1f" % (name, group, high - low, args.tile_skew))
                    if abs(mean - top_mean) > args.tile_offset:
                        failures.append("%s: %s mean arrival %.1f ps from the top's, limit %.1f" % (
                            name, group, mean - top_mean, args.tile_offset))
                lines.append("%-8s %-5s %-9s %6d %8.1f %8.1f %8.1f %9.1f %8.1f %8s %8s" % (
                    name, clock, group, len(values), low, mean, high, late_max, high - low, offset,
                    "%.1f" % pins[group] if group in pins and clock == "clk" else "-"))
            every = [figure for group in groups for figure in registers[(clock, group)]]
            low, mean, high = spread([mid for mid, late, pin in every])
            late_max = max(late for mid, late, pin in every)
            lines.append("%-8s %-5s %-9s %6d %8.1f %8.1f %8.1f %9.1f %8.1f %8s %8s" % (
                name, clock, "all", len(every), low, mean, high, late_max, high - low, "-", "-"))
            if clock == "clk" and corner in insertion_limits:
                track(worst, "insertion", late_max, "%s, %s" % (name, max(every, key=lambda item: item[1])[2]))
                if late_max > insertion_limits[corner]:
                    failures.append("%s: clk insertion %.1f ps, limit %.1f" % (name, late_max, insertion_limits[corner]))
    for corner in insertion_limits:
        if corner not in corners:
            raise Fail("no session at corner %s for the insertion limit" % corner)
    if worst["skew"] is None or (insertion_limits and worst["insertion"] is None):
        raise Fail("no figures for the limits")

    lines.append("")
    lines.append("limit  tile skew       %6.1f  worst %6.1f  %s" % ((args.tile_skew,) + worst["skew"]))
    lines.append("limit  tile offset     %6.1f  worst %6.1f  %s" % ((args.tile_offset,) + worst["offset"]))
    for corner, limit in insertion_limits.items():
        lines.append("limit  insertion %-4s  %6.1f  worst %6.1f  %s" % ((corner, limit) + worst["insertion"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


def track(worst, key, value, where):
    if worst[key] is None or value > worst[key][0]:
        worst[key] = (value, where)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Tables and limits of the flat timing sessions.")
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing", help="slack by group and tile port")
    timing.add_argument("--session", action="append", required=True, help="session folder, named MODE_CORNER")
    timing.add_argument("--out", required=True, help="folder of summary.txt and ports.txt")
    timing.add_argument("--min-slack", type=float, default=0.0, help="least slack allowed, in ps")
    timing.add_argument("--parasitics", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "SPEF"),
                        help="netlist and SPEF file of one level, whose nets must all be covered")

    clock = commands.add_parser("clock", help="insertion and skew of the register clock pins")
    clock.add_argument("--session", action="append", required=True, help="session folder, named MODE_CORNER")
    clock.add_argument("--out", required=True, help="table file")
    clock.add_argument("--tile-skew", type=float, required=True, help="skew allowed in one tile, in ps")
    clock.add_argument("--tile-offset", type=float, required=True,
                       help="distance allowed between a tile's mean arrival and the top's, in ps")
    clock.add_argument("--insertion", action="append", default=[], metavar="CORNER:PS",
                       help="latest arrival allowed at a clk register at that corner")

    interfaces = commands.add_parser("interfaces", help="worst slack of each tile interface, one or more tops")
    interfaces.add_argument("--ports", action="append", required=True, metavar="LABEL=PATH",
                            help="port table of one top's flat run, shown under LABEL")
    interfaces.add_argument("--out", required=True, help="table file")
    args = parser.parse_args()

    run = {"timing": run_timing, "clock": run_clock, "interfaces": run_interfaces}[args.command]
    try:
        failures = run(args)
    except (Fail, OSError, ValueError) as error:
        print("flat %s FAIL: %s" % (args.command, error))
        return 1
    for failure in failures:
        print("flat %s FAIL: %s" % (args.command, failure))
    if failures:
        return 1
    print("flat %s PASS" % args.command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
