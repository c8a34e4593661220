#!/usr/bin/env python3
# ==========================================================================
# path_table.py  Table of the worst setup paths of each level
# ==========================================================================
"""Reads timing reports with input pins and writes, for the worst paths of
each level, the slack, logic depth, wire share and threshold voltages."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

PIN_LINE = re.compile(r"^\s+(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def short_name(name):
    name = re.sub(r"\$_[A-Z_]+_?$", "", name)
    name = re.sub(r"\$_\w+$", "", name)
    return name


def parse_paths(path):
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"path_table: no path in {path}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            sys.exit(f"path_table: unparsed path from {start} in {path}")
        lines = block.split("data arrival time")[0].splitlines()
        pins = []
        for line in lines:
            match = PIN_LINE.match(line)
            if match:
                fanout, delay, time, _edge, pin, cell = match.groups()
                pins.append((fanout, float(delay), float(time), pin, cell))
        if len(pins) < 2:
            sys.exit(f"path_table: no data path from {start} in {path}")
        # The launch is the start register's clock pin, or the input port.
        first = 0
        for index, (fanout, _delay, _time, pin, cell) in enumerate(pins):
            if cell == "in" or pin.startswith(start + "/") or pin == start:
                first = index
                break
        data = pins[first:]
        launched_by_port = data[0][4] == "in"
        cells = [entry for entry in data if entry[0] is not None and entry[4] != "in"]
        wires = [entry for entry in data[1:] if entry[0] is None]
        logic = cells[0 if launched_by_port else 1:]
        total = data[-1][2] - data[0][2]
        wire = sum(entry[1] for entry in wires)
        vts = Counter()
        for entry in cells:
            match = VT_SUFFIX.search(entry[4] or "")
            vts[match.group(1) if match else "macro"] += 1
        paths.append({
            "start": short_name(start),
            "end": short_name(end_match.group(1)),
            "slack": float(slack_match.group(1)),
            "depth": len(logic),
            "delay": total,
            "wire_share": wire / total if total > 0 else 0.0,
            "vt": " ".join(f"{key}{vts[key]}" for key in ("L", "R", "SL", "macro") if vts[key]),
        })
    return paths


def fix_class(path, classes):
    for pattern, name in classes:
        if fnmatch.fnmatch(path["start"] + " -> " + path["end"], pattern):
            return name
    return "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--class", dest="classes", action="append", default=[], metavar="PATTERN=CLASS",
                        help="class of fix for paths whose 'start -> end' matches the pattern")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    classes = [tuple(item.split("=", 1)) for item in args.classes]

    rows = []
    for level, report in args.level:
        paths = sorted(parse_paths(report), key=lambda path: path["slack"])[:args.count]
        if len(paths) < args.count:
            sys.exit(f"path_table: {len(paths)} paths in {report}, {args.count} asked")
        for rank, path in enumerate(paths, 1):
            rows.append((level, rank, path, fix_class(path, classes)))

    with open(args.out, "w") as out:
        out.write(f"{'level':5} {'#':>2} {'slack':>8} {'depth':>5} {'delay':>7} {'wire':>5}  "
                  f"{'vt':14} {'class':12} start -> end\n")
        for level, rank, path, name in rows:
            out.write(f"{level:5} {rank:2d} {path['slack']:8.1f} {path['depth']:5d} {path['delay']:7.1f} "
                      f"{100 * path['wire_share']:4.0f}%  {path['vt']:14} {name:12} "
                      f"{path['start']} -> {path['end']}\n")


if __name__ == "__main__":
    main()
