#!/usr/bin/env python3
# ==========================================================================
# pin_map.py  Pin groups of a routed level, by edge and layer
# ==========================================================================

import argparse
import collections
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nPINS " not in text:
        sys.exit("pin_map: %s has no units, die area or PINS section" % path)
    units = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    section = text[text.index("\nPINS "):text.index("END PINS")]

    pins = []
    for block in re.split(r"\n\s+- ", section)[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            sys.exit("pin_map: pin %s has no layer or place" % name)
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distance, key=distance.get)
        along = (y - bottom if edge in ("west", "east") else x - left) / units
        pins.append((name, edge, layer.group(1), along))
    size = ((right - left) / units, (top - bottom) / units)
    return pins, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    pins, size = read_pins(args.def_file)
    groups = collections.OrderedDict()
    for name, edge, layer, along in pins:
        group = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((group, edge, layer), []).append(along)

    print("die %.2f x %.2f um, %d signal pins" % (size[0], size[1], len(pins)))
    print("%-16s %-6s %-6s %5s %9s %9s" % ("group", "edge", "layer", "pins", "from_um", "to_um"))
    for (group, edge, layer), places in groups.items():
        print("%-16s %-6s %-6s %5d %9.2f %9.2f" % (group, edge, layer, len(places), min(places), max(places)))


if __name__ == "__main__":
    main()
