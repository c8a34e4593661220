#!/usr/bin/env python3
# ==========================================================================
# port_budgets.py  Tile port outside delays against the tile budgets
# ==========================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

KEY = "port_budgets"
MODES = ("func", "shift")

# A pending row's figure may drift by this much before the row is stale
ROW_TOLERANCE_PS = 1.0

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = r"(?:INF|-?\d+\.\d+)"


class Fail(Exception):
    pass


# --------------------------------------------------------------------------
# Budgets of the tile constraint set
# --------------------------------------------------------------------------
# Every set_input_delay and set_output_delay of the SDC must be read, so a
# line that this parser does not follow stops the check.
DELAY = re.compile(r"^set_(?P<way>input|output)_delay\s+\{\*\}\$outside\s+-(?P<bound>max|min)\s+"
                   r"(?P<value>%s|\[dict get \$port_budgets (?P<key>\w+)\])\s+"
                   r"(?P<target>\$\w+|\[get_ports \{?[^\]\}]+\}?\])\s*$" % NUMBER)
PORT_SET = re.compile(r"^set\s+(?P<name>\w+)\s+\[get_ports \{?(?P<patterns>[^\]\}]+)\}?\]\s*$")
GRADE_TABLE = re.compile(r"^set port_budgets \[dict get \{(?P<body>.*?)\} \$speed_grade\]", re.S | re.M)
GRADE_ENTRY = re.compile(r"(\d{4})\s*\{([^}]*)\}")


def read_budgets(path, grade):
    """(direction, bound, patterns, ps) in the order of the SDC."""
    with open(path) as handle:
        text = handle.read()

    grades = {}
    table = GRADE_TABLE.search(text)
    if table:
        for number, body in GRADE_ENTRY.findall(table.group("body")):
            words = body.split()
            if len(words) % 2:
                raise Fail("%s: odd budget list at grade %s" % (path, number))
            grades[number] = dict((words[i], float(words[i + 1])) for i in range(0, len(words), 2))

    port_sets = {}
    budgets = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        found = PORT_SET.match(line)
        if found:
            port_sets[found.group("name")] = found.group("patterns").split()
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = DELAY.match(line)
        if not found:
            raise Fail("%s:%d: unparsed delay line: %s" % (path, number, line))
        if found.group("key"):
            if grade not in grades or found.group("key") not in grades[grade]:
                raise Fail("%s:%d: no budget %s at grade %s" % (path, number, found.group("key"), grade))
            value = grades[grade][found.group("key")]
        else:
            value = float(found.group("value"))
        target = found.group("target")
        if target.startswith("$"):
            if target[1:] not in port_sets:
                raise Fail("%s:%d: %s is not a set of ports" % (path, number, target))
            patterns = port_sets[target[1:]]
        else:
            patterns = PORT_SET.match("set x " + target).group("patterns").split()
        direction = "input" if found.group("way") == "input" else "output"
        budgets.append((direction, found.group("bound"), patterns, value))
    if not budgets:
        raise Fail("%s sets no port delays" % path)
    return budgets


def budget_of(budgets, port, direction, bound):
    """The last delay of the SDC that names the port, as a later one replaces it."""
    value = None
    for way, limit, patterns, ps in budgets:
        if way == direction and limit == bound and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            value = ps
    return value


# --------------------------------------------------------------------------
# Slack reports
# --------------------------------------------------------------------------
ALONE_LINE = re.compile(r"^port (\S+)\s+(input|output)\s+(%s)\s+(%s)$" % (SLACK, SLACK))
FLAT_LINE = re.compile(r"^port (\S+)\s+(input|output)\s+(\S+)\s+(%s)\s+(%s) ([-01X])$" % (SLACK, SLACK))


def read_lines(path, opening):
    if not os.path.isfile(path):
        raise Fail("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != opening:
        raise Fail("%s does not open with '%s'" % (path, opening))
    if lines[-1] != "# end":
        raise Fail("%s is cut short (no '# end')" % path)
    return lines[1:-1]


def slack(text):
    return math.inf if text == "INF" else float(text)


def read_alone(path):
    ports = {}
    for line in read_lines(path, "# port_slack"):
        found = ALONE_LINE.match(line)
        if not found:
            raise Fail("%s: unparsed line: %s" % (path, line))
        name, direction, setup, hold = found.groups()
        ports[name] = (direction, slack(setup), slack(hold))
    if not ports:
        raise Fail("%s lists no ports" % path)
    return ports


def read_flat(path):
    ports = {}
    for line in read_lines(path, "# ports"):
        found = FLAT_LINE.match(line)
        if not found:
            raise Fail("%s: unparsed line: %s" % (path, line))
        name, direction, instance, setup, hold, value = found.groups()
        ports[(instance, name)] = (direction, slack(setup), slack(hold), value)
    if not ports:
        raise Fail("%s lists no ports" % path)
    return ports


# --------------------------------------------------------------------------
# Pending rows
# --------------------------------------------------------------------------
def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or not words[0].startswith(KEY + "/"):
                continue
            if words[0] in rows:
                raise Fail("%s: row %s is given twice" % (path, words[0]))
            reason = words[1].strip() if len(words) > 1 else ""
            figure = re.match(r"(%s) ps\b" % NUMBER, reason)
            if not figure:
                raise Fail("%s: row %s does not open with its figure in ps" % (path, words[0]))
            rows[words[0]] = float(figure.group(1))
    return rows


# --------------------------------------------------------------------------
# Outside delays
# --------------------------------------------------------------------------
# With the tile alone a port's slack is the period less its budget and the
# path inside. Flat, the budget is replaced by the real outside path and the
# clock offset of the top's register, so the outside delay is the budget
# plus the slack alone less the slack flat. A minimum budget is missed where
# the hold slack flat falls below the slack alone.
def bus(port):
    return port.split("[", 1)[0]


def measure(config, mode, budgets, alone_ss, alone_ff, flat_ss, flat_ff, problems):
    rows = []
    instances = sorted(set(instance for instance, _ in flat_ss))
    for port in sorted(alone_ss):
        direction, setup_alone, _ = alone_ss[port]
        if port not in alone_ff:
            problems.append("%s %s: %s has no fast report alone" % (config, mode, port))
            continue
        hold_alone = alone_ff[port][2]
        maximum = budget_of(budgets, port, direction, "max")
        minimum = budget_of(budgets, port, direction, "min")
        if maximum is None or minimum is None:
            problems.append("%s %s: %s %s has no budget in the tile constraints" % (config, mode, direction, port))
            continue
        for instance in instances:
            if (instance, port) not in flat_ss or (instance, port) not in flat_ff:
                problems.append("%s %s: %s has no flat report at %s" % (config, mode, port, instance))
                continue
            _, setup_flat, _, value_ss = flat_ss[(instance, port)]
            _, _, hold_flat, value_ff = flat_ff[(instance, port)]
            for bound, budget, alone, flat, value in (("max", maximum, setup_alone, setup_flat, value_ss),
                                                       ("min", minimum, hold_alone, hold_flat, value_ff)):
                if alone == math.inf and flat == math.inf:
                    continue
                if alone == math.inf or flat == math.inf:
                    # A port that the top holds constant has no path flat
                    if flat == math.inf and value in "01":
                        continue
                    problems.append("%s %s: %s at %s is timed %s but not %s" % (
                        config, mode, port, instance, "alone" if flat == math.inf else "flat",
                        "flat" if flat == math.inf else "alone"))
                    continue
                outside = budget + alone - flat if bound == "max" else budget + flat - alone
                over = outside - budget if bound == "max" else budget - outside
                rows.append({"config": config, "mode": mode, "port": port, "instance": instance,
                             "direction": direction, "bound": bound, "budget": budget,
                             "outside": outside, "over": over, "flat": flat})
    return rows


def row_key(row):
    key = "%s/%s/%s/%s" % (KEY, row["config"], row["mode"], bus(row["port"]))
    return key if row["bound"] == "max" else key + "/min"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH",
                        help="the tile's constraints of each mode")
    parser.add_argument("--alone", action="append", required=True, metavar="GRADE=FOLDER",
                        help="folder of the tile alone sessions tile_MODE_CORNER at a grade")
    parser.add_argument("--flat", action="append", required=True, metavar="CONFIG=GRADE=FOLDER",
                        help="flat sessions MODE_CORNER of a top at a grade, named by its configuration")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, problems = [], []
    try:
        sdcs = dict(item.split("=", 1) for item in args.sdc)
        alone = dict(item.split("=", 1) for item in args.alone)
        if set(sdcs) != set(MODES):
            raise Fail("--sdc must name the modes %s" % ", ".join(MODES))
        for item in args.flat:
            config, grade, folder = item.split("=", 2)
            if grade not in alone:
                raise Fail("no tile alone sessions at grade %s" % grade)
            for mode in MODES:
                budgets = read_budgets(sdcs[mode], grade)
                rows += measure(config, mode, budgets,
                                read_alone(os.path.join(alone[grade], "tile_" + mode + "_ss", "reports", "port_slack.rpt")),
                                read_alone(os.path.join(alone[grade], "tile_" + mode + "_ff", "reports", "port_slack.rpt")),
                                read_flat(os.path.join(folder, mode + "_ss", "reports", "ports.rpt")),
                                read_flat(os.path.join(folder, mode + "_ff", "reports", "ports.rpt")),
                                problems)
        pending = read_pending(args.pending)
    except (OSError, ValueError, Fail) as error:
        print("port budgets FAIL: %s" % error)
        return 1

    # Worst placement of each bus, bound, mode and top
    worst = {}
    for row in rows:
        key = row_key(row)
        if key not in worst or row["over"] > worst[key]["over"]:
            worst[key] = dict(row, placements=set())
        if row["over"] > 0:
            worst[key]["placements"].add(row["instance"])

    over = dict((key, row) for key, row in worst.items() if row["over"] > 0)
    for key in sorted(over):
        if key not in pending:
            problems.append("%s is over and not listed in the pending file" % key)
        elif abs(pending[key] - over[key]["outside"]) > ROW_TOLERANCE_PS:
            problems.append("%s lists %.1f ps, measured %.1f ps" % (key, pending[key], over[key]["outside"]))
    for key in sorted(pending):
        if key not in over:
            problems.append("pending row %s names no port over its budget" % key)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/port_budgets.py: the worst outside delay (ps) of each tile\n")
        handle.write("# port over the eight placements, by top, mode and bound, against its budget, with\n")
        handle.write("# the flat slack there (setup at SS for max, hold at FF for min)\n")
        form = "%-44s %9s %7s %7s %7s  %-9s %s\n"
        handle.write(form % ("port", "outside", "budget", "over", "flat", "worst at", "placements over"))
        for key in sorted(worst):
            row = worst[key]
            handle.write(form % (key[len(KEY) + 1:], "%.1f" % row["outside"], "%.0f" % row["budget"],
                                 "%.1f" % row["over"], "%.1f" % row["flat"], row["instance"],
                                 " ".join(sorted(row["placements"])) or "-"))

    print("port budgets: %d measurements of %d ports, %d over their budget" % (len(rows), len(worst), len(over)))
    for key in sorted(over):
        row = over[key]
        print("  %-48s %8.1f ps against %.0f ps at %s (%d of 8 placements over)%s" % (
            key, row["outside"], row["budget"], row["instance"], len(row["placements"]),
            "" if key in pending else ", not listed"))
    for problem in problems:
        print("port budgets FAIL: %s" % problem)
    if over or problems:
        print("port budgets FAIL: %d ports over their budget, %d listed in the pending file" % (
            len(over), len([key for key in over if key in pending])))
        return 1
    print("port budgets pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
