#!/usr/bin/env python3
# ==========================================================================
# ir_sum.py  Static IR drop of tile and top, summed per rail
# ==========================================================================

import argparse
import json
import re
import sys

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
LIMIT_PERCENT = 2.5
RAILS         = ("VDD", "VSS")

# Sign-off's item text starts with the drop in percent of the supply
DROP = re.compile(r"^\s*([0-9.]+) %")


class ReadError(Exception):
    pass


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReadError(f"{path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ReadError(f"{path}: no IR check in the report")

    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            raise ReadError(f"{path}: unexpected IR item {name!r}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReadError(f"{path}: unparsed IR item {name}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = float(match.group(1))

    for rail in RAILS:
        if rail not in found:
            raise ReadError(f"{path}: no drop for {rail}")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True,
                        help="report.json of one level; give each level once")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    try:
        levels = [drops(path) for path in args.report]
    except ReadError as error:
        print(f"ir_sum: FAIL {error}")
        return 1

    failed = False
    column = max([14] + [len(name) + 2 for name, _ in levels])
    print(f"{'rail':<6}" + "".join(f"{name:>{column}}" for name, _ in levels) + f"{'sum':>10}{'limit':>8}")
    for rail in RAILS:
        total = sum(found[rail] for _, found in levels)
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= total > args.limit
        figures = "".join(f"{found[rail]:>{column - 1}.3f}%" for _, found in levels)
        print(f"{rail:<6}{figures}{total:>9.3f}%{args.limit:>7.1f}%  {verdict}")

    print("ir_sum: FAIL" if failed else "ir_sum: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
