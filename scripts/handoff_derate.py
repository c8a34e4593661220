#!/usr/bin/env python3
# ==========================================================================
# handoff_derate.py  Tile timing view with its own derate in the arcs
# ==========================================================================

import argparse
import re
import sys

# A timing view carries no derate in its delay arcs, but the tile takes a
# larger derate than the logic around it (its SRAMs have a typical view
# only). The scorer's view is written from a copy of the tile's view whose
# delay arcs hold the part of the tile's derate above the global one, so
# that the chip's global derate on the scorer gives the tile its own.
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "clear", "preset"}
OTHER_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width",
               "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")


class DerateError(Exception):
    pass


def fold(lines, late, early):
    output = []
    group = None
    table = False
    scaled = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped == "timing() {":
            group = {"type": None, "early": False}
        elif group is not None and stripped.startswith("timing_type :"):
            group["type"] = stripped.split(":")[1].strip(" ;")
            if group["type"] not in DELAY_TYPES | OTHER_TYPES:
                raise DerateError(f"line {number}: unknown timing type {group['type']}")
        elif group is not None and stripped.startswith("sdf_cond"):
            group["early"] = True
        elif group is not None and re.match(r"^cell_(rise|fall)\(", stripped):
            if group["type"] is None:
                raise DerateError(f"line {number}: table before the timing type")
            table = group["type"] in DELAY_TYPES
            if table:
                scaled += 1
        elif table and stripped == "}":
            table = False
        elif table and (stripped.startswith("values(") or stripped.startswith('"')):
            factor = early if group["early"] else late
            line = NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.4f}", line)
        elif group is not None and line == "      }":
            group = None
        output.append(line)
    if not scaled:
        raise DerateError("no delay table found")
    return output, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--global-derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    args = parser.parse_args()

    early = args.block_derate[0] / args.global_derate[0]
    late = args.block_derate[1] / args.global_derate[1]
    try:
        with open(args.lib) as handle:
            lines = handle.read().split("\n")
        output, scaled = fold(lines, late, early)
    except (DerateError, OSError) as error:
        print(f"handoff_derate: {args.lib}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"handoff_derate: {scaled} delay tables of {args.lib} scaled by {late:.4f} late and {early:.4f} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
