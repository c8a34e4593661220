#!/usr/bin/env python3
# ==========================================================================
# slvt_share.py  Share of SLVT cells at each level
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import ReadError, read_def  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
LIMIT_PERCENT = 25.0

# Standard cells of the kit end in their threshold flavour
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT          = "SL"

# Tap, filler and decap cells are left out of both counts, because fill
# arrives only after routing and would change the share between stages.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path):
    design = read_def(path)
    flavours = {}
    physical = 0
    other = 0
    for component in design["components"].values():
        master = component["master"]
        match = STANDARD_CELL.search(master)
        if not match:
            other += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    return design["name"], flavours, physical, other


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells against all logic cells in placed DEFs.")
    parser.add_argument("--def", dest="def_files", action="append",
                        help="placed DEF of a level, repeatable (default: tile and top)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    args = parser.parse_args()
    paths = args.def_files or ["build/gbdt_tile/place.def", "build/gbdt_scorer/place.def"]

    figures = []
    failed = False
    for path in paths:
        try:
            design, flavours, physical, other = count(path)
        except ReadError as error:
            print("SLVT share FAIL: %s" % error)
            return 1
        cells = sum(flavours.values())
        if cells == 0:
            print("SLVT share FAIL: %s holds no standard cells" % path)
            return 1
        share = 100.0 * flavours.get(SLVT, 0) / cells
        failed |= share > args.limit
        print("  %-12s %6d SLVT of %6d cells, %5.2f%%  (%s; %d tap and filler cells and %d macros or tiles not counted)"
              % (design, flavours.get(SLVT, 0), cells, share,
                 ", ".join("%s %d" % item for item in sorted(flavours.items())), physical, other))
        figures.append("%s %.2f%%" % (design, share))
    print("SLVT share %s: %s, limit %.0f%% at each level"
          % ("FAIL" if failed else "pass", ", ".join(figures), args.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
