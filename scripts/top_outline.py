#!/usr/bin/env python3
# ==========================================================================
# top_outline.py  Holds the placed top to its outline targets
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import ReadError, place_point, read_def, read_lef_macros  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
TILE              = "gbdt_tile"
TILE_COUNT        = 8
ROW_LENGTH        = 4

# About 2.2:1, read as 2.1 to 2.3
ASPECT            = 2.2
ASPECT_TOLERANCE  = 0.1
CHANNEL_LIMIT     = 12.0

UPPER_ORIENT      = "N"
LOWER_ORIENT      = "FS"

# Port groups and the edge that each must lie on
PIN_SIDES = [
    ("fabric", ("s_axis_", "m_axis_"),          "west"),
    ("APB",    ("apb_", "pclk", "presetn"),     "south"),
    ("scan",   ("scan_",),                      "south"),
]

# Tile pins that must face the spine
SPINE_PINS        = ("feat_", "load_", "score_")

EDGE_TOLERANCE    = 0.5
PLACE_TOLERANCE   = 0.001


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print("  %-4s  %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            self.failures.append(text)


def side(x, y, die):
    sides = []
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    return sides


def main():
    parser = argparse.ArgumentParser(description="Check the top's outline, tile rows, channels and pin sides.")
    parser.add_argument("--def", dest="def_file", default="build/gbdt_scorer/place.def")
    parser.add_argument("--tile-lef", default="build/gbdt_tile/views/gbdt_tile.lef")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        tile_lef = read_lef_macros([args.tile_lef]).get(TILE)
        if tile_lef is None or tile_lef["size"] is None:
            raise ReadError("%s has no macro %s with a size" % (args.tile_lef, TILE))
    except (ReadError, ValueError, IndexError) as error:
        print("top outline FAIL: %s" % error)
        return 1
    report = Report()

    # Outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 "outline %.2f x %.2f um, aspect %.3f:1, target %.1f:1 within %.1f"
                 % (width, height, aspect, ASPECT, ASPECT_TOLERANCE))

    # Tile rows
    tile_width, tile_height = tile_lef["size"]
    tiles = {name: c for name, c in design["components"].items() if c["master"] == TILE}
    unplaced = [name for name, c in tiles.items() if c["status"] not in ("FIXED", "PLACED", "FIRM")]
    report.check(len(tiles) == TILE_COUNT and not unplaced,
                 "%d tiles placed, expected %d (%d unplaced)" % (len(tiles), TILE_COUNT, len(unplaced)))
    if len(tiles) != TILE_COUNT or unplaced:
        return finish(report, aspect, [], None)
    rows = {}
    for name, component in tiles.items():
        rows.setdefault(round(component["y"], 3), []).append(name)
    row_ys = sorted(rows)
    report.check(len(row_ys) == 2 and all(len(rows[y]) == ROW_LENGTH for y in row_ys),
                 "tiles in %d rows of %s" % (len(row_ys), "/".join(str(len(rows[y])) for y in row_ys)))
    if len(row_ys) != 2:
        return finish(report, aspect, [], None)
    lower = sorted(rows[row_ys[0]], key=lambda n: tiles[n]["x"])
    upper = sorted(rows[row_ys[1]], key=lambda n: tiles[n]["x"])
    for names, wanted, label in ((upper, UPPER_ORIENT, "upper"), (lower, LOWER_ORIENT, "lower")):
        orients = [tiles[n]["orient"] for n in names]
        report.check(all(o == wanted for o in orients),
                     "%s row %s, orientation %s, wanted %s"
                     % (label, " ".join(names), "/".join(sorted(set(orients))), wanted))

    # Channels
    channels = []
    for names in (lower, upper):
        for west, east in zip(names, names[1:]):
            gap = tiles[east]["x"] - (tiles[west]["x"] + tile_width)
            channels.append(gap)
            report.check(-PLACE_TOLERANCE <= gap <= CHANNEL_LIMIT + PLACE_TOLERANCE,
                         "channel %s to %s %.3f um, limit %.1f um" % (west, east, gap, CHANNEL_LIMIT))
    spine = row_ys[1] - (row_ys[0] + tile_height)
    report.check(spine > 0, "spine between the rows %.3f um high" % spine)
    inside = all(die[0] <= c["x"] and c["x"] + tile_width <= die[2]
                 and die[1] <= c["y"] and c["y"] + tile_height <= die[3] for c in tiles.values())
    report.check(inside, "every tile inside the outline")

    # Tile pins facing the spine
    facing = 0
    away = []
    for names, spine_edge in ((upper, "south"), (lower, "north")):
        for name in names:
            component = tiles[name]
            for pin, rects in tile_lef["pins"].items():
                if not pin.startswith(SPINE_PINS):
                    continue
                if not rects:
                    away.append("%s/%s" % (name, pin))
                    continue
                x0, y0, x1, y1 = rects[0]
                px, py = place_point((x0 + x1) / 2, (y0 + y1) / 2, tile_width, tile_height, component["orient"])
                edge_y = 0.0 if spine_edge == "south" else tile_height
                if abs(py - edge_y) <= EDGE_TOLERANCE:
                    facing += 1
                else:
                    away.append("%s/%s" % (name, pin))
    report.check(facing > 0 and not away,
                 "%d tile pins (%s*) face the spine, %d do not%s"
                 % (facing, "* ".join(SPINE_PINS), len(away), (" (%s)" % ", ".join(away[:4])) if away else ""))

    # Port sides
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    for label, prefixes, wanted in PIN_SIDES:
        group = {name: pin for name, pin in signal_pins.items() if name.startswith(prefixes)}
        wrong = [name for name, pin in group.items()
                 if "x" not in pin or wanted not in side(pin["x"], pin["y"], die)]
        report.check(group and not wrong, "%d %s pins on the %s edge, %d elsewhere%s"
                     % (len(group) - len(wrong), label, wanted, len(wrong),
                        (" (%s)" % ", ".join(sorted(wrong)[:4])) if wrong else ""))
    return finish(report, aspect, channels, spine)


def finish(report, aspect, channels, spine):
    widest = "%.2f um" % max(channels) if channels else "none"
    spine_text = "%.2f um" % spine if spine is not None else "none"
    verdict = "FAIL" if report.failures else "pass"
    print("top outline %s: aspect %.3f:1, widest channel %s, spine %s, %d checks failed"
          % (verdict, aspect, widest, spine_text, len(report.failures)))
    return 1 if report.failures else 0


def run():
    try:
        return main()
    except ReadError as error:
        print("top outline FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(run())
