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

# Rows are counted from the south in pairs. Each pair faces the spine
# between its rows, so the lower row is flipped and the upper one is not.
UPPER_ORIENT      = "N"
LOWER_ORIENT      = "FS"

# Tile pins that must face the spine
SPINE_PINS        = ("feat_", "load_", "score_")

EDGE_TOLERANCE    = 0.5
PLACE_TOLERANCE   = 0.001

FABRIC            = ("fabric", ("s_axis_", "m_axis_"),      "west")
APB               = ("APB",    ("apb_", "pclk", "presetn"), "south")
SCAN              = ("scan",   ("scan_",),                  "south")

# Released top, two rows of four. About 2.2:1, read as 2.1 to 2.3.
WIDE = {
    "def":              "build/gbdt_scorer/place.def",
    "rows":             2,
    "row_length":       4,
    "aspect":           2.2,
    "aspect_tolerance": 0.1,
    "channel_limit":    12.0,
    "pin_sides":        [FABRIC, APB, SCAN],
}

# Tall derivative, four rows of two, held to its planned die and tile
# origins (um from the die's lower-left corner).
TALL = {
    "def":              "build/gbdt_scorer_tall/place.def",
    "rows":             4,
    "row_length":       2,
    "die":              (248.400, 518.670),
    "die_tolerance":    0.5,
    "area_limit":       138000.0,
    "ratio":            (2.0, 2.2),
    "channel_limit":    12.0,
    "origins": {
        "u_tile_4":     (5.184,   5.130,   "FS"),
        "u_tile_5":     (128.304, 5.130,   "FS"),
        "u_tile_0":     (5.184,   138.240, "N"),
        "u_tile_1":     (128.304, 138.240, "N"),
        "u_tile_6":     (5.184,   271.350, "FS"),
        "u_tile_7":     (128.304, 271.350, "FS"),
        "u_tile_2":     (5.184,   404.460, "N"),
        "u_tile_3":     (128.304, 404.460, "N"),
    },
    "pin_sides":        [FABRIC, ("clock and reset", ("clk", "rst_n"), "west"), APB, SCAN],
}

OUTLINES = {"wide": WIDE, "tall": TALL}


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


# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
def check_outline(report, settings, die):
    """Aspect of the released top, or die, area and ratio of the tall one.
    Returns the lead of the closing line."""
    width, height = die[2] - die[0], die[3] - die[1]
    if "aspect" in settings:
        aspect = width / height
        report.check(abs(aspect - settings["aspect"]) <= settings["aspect_tolerance"],
                     "outline %.2f x %.2f um, aspect %.3f:1, target %.1f:1 within %.1f"
                     % (width, height, aspect, settings["aspect"], settings["aspect_tolerance"]))
        return "aspect %.3f:1" % aspect

    planned_width, planned_height = settings["die"]
    tolerance = settings["die_tolerance"]
    report.check(abs(width - planned_width) <= tolerance and abs(height - planned_height) <= tolerance,
                 "die %.3f x %.3f um, planned %.3f x %.3f within %.1f"
                 % (width, height, planned_width, planned_height, tolerance))
    area = width * height
    report.check(area <= settings["area_limit"], "area %.0f um2, limit %.0f" % (area, settings["area_limit"]))
    ratio = height / width
    low, high = settings["ratio"]
    report.check(low <= ratio <= high, "height to width %.3f:1, wanted %.1f to %.1f" % (ratio, low, high))
    return "die %.2f x %.2f um, area %.0f um2, ratio %.3f:1" % (width, height, area, ratio)


def check_origins(report, settings, tiles, die):
    for name, (x, y, orient) in settings.get("origins", {}).items():
        tile = tiles.get(name)
        if tile is None:
            report.check(False, "%s not placed, planned at (%.3f, %.3f) %s" % (name, x, y, orient))
            continue
        at_x, at_y = tile["x"] - die[0], tile["y"] - die[1]
        report.check(abs(at_x - x) <= PLACE_TOLERANCE and abs(at_y - y) <= PLACE_TOLERANCE
                     and tile["orient"] == orient,
                     "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s"
                     % (name, at_x, at_y, tile["orient"], x, y, orient))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the top's outline, tile rows, channels and pin sides.")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="wide",
                        help="wide for the released top, tall for the derivative")
    parser.add_argument("--def", dest="def_file", help="placed or final DEF of the top")
    parser.add_argument("--tile-lef", default="build/gbdt_tile/views/gbdt_tile.lef")
    args = parser.parse_args()
    settings = OUTLINES[args.outline]

    try:
        design = read_def(args.def_file or settings["def"])
        tile_lef = read_lef_macros([args.tile_lef]).get(TILE)
        if tile_lef is None or tile_lef["size"] is None:
            raise ReadError("%s has no macro %s with a size" % (args.tile_lef, TILE))
    except (ReadError, ValueError, IndexError) as error:
        print("top outline FAIL: %s" % error)
        return 1
    report = Report()

    die = design["die"]
    lead = check_outline(report, settings, die)

    # Tile rows
    tile_width, tile_height = tile_lef["size"]
    tiles = {name: c for name, c in design["components"].items() if c["master"] == TILE}
    unplaced = [name for name, c in tiles.items() if c["status"] not in ("FIXED", "PLACED", "FIRM")]
    report.check(len(tiles) == TILE_COUNT and not unplaced,
                 "%d tiles placed, expected %d (%d unplaced)" % (len(tiles), TILE_COUNT, len(unplaced)))
    if len(tiles) != TILE_COUNT or unplaced:
        return finish(report, lead, [], [])
    check_origins(report, settings, tiles, die)
    rows = {}
    for name, component in tiles.items():
        rows.setdefault(round(component["y"], 3), []).append(name)
    row_ys = sorted(rows)
    report.check(len(row_ys) == settings["rows"] and all(len(rows[y]) == settings["row_length"] for y in row_ys),
                 "tiles in %d rows of %s" % (len(row_ys), "/".join(str(len(rows[y])) for y in row_ys)))
    if len(row_ys) != settings["rows"]:
        return finish(report, lead, [], [])
    ordered = [sorted(rows[y], key=lambda n: tiles[n]["x"]) for y in row_ys]
    pairs = [(ordered[index], ordered[index + 1]) for index in range(0, len(ordered), 2)]

    def row_label(level, pair):
        return "%s row" % level if len(pairs) == 1 else "%s row of spine %d" % (level, pair)

    for pair in reversed(range(len(pairs))):
        lower, upper = pairs[pair]
        for names, wanted, level in ((upper, UPPER_ORIENT, "upper"), (lower, LOWER_ORIENT, "lower")):
            orients = [tiles[n]["orient"] for n in names]
            report.check(all(o == wanted for o in orients),
                         "%s %s, orientation %s, wanted %s"
                         % (row_label(level, pair), " ".join(names), "/".join(sorted(set(orients))), wanted))

    # Channels
    channels = []
    limit = settings["channel_limit"]
    for names in ordered:
        for west, east in zip(names, names[1:]):
            gap = tiles[east]["x"] - (tiles[west]["x"] + tile_width)
            channels.append(gap)
            report.check(-PLACE_TOLERANCE <= gap <= limit + PLACE_TOLERANCE,
                         "channel %s to %s %.3f um, limit %.1f um" % (west, east, gap, limit))
    spines = []
    for pair in range(len(pairs)):
        bottom, top = row_ys[2 * pair] + tile_height, row_ys[2 * pair + 1]
        spines.append(top - bottom)
        if len(pairs) == 1:
            report.check(top > bottom, "spine between the rows %.3f um high" % (top - bottom))
        else:
            report.check(top > bottom, "spine %d between the rows %.3f um high (y %.3f to %.3f)"
                         % (pair, top - bottom, bottom, top))
    for pair in range(len(pairs) - 1):
        bottom, top = row_ys[2 * pair + 1] + tile_height, row_ys[2 * pair + 2]
        report.check(top > bottom, "band between spine %d and spine %d %.3f um high (y %.3f to %.3f)"
                     % (pair, pair + 1, top - bottom, bottom, top))
    inside = all(die[0] <= c["x"] and c["x"] + tile_width <= die[2]
                 and die[1] <= c["y"] and c["y"] + tile_height <= die[3] for c in tiles.values())
    report.check(inside, "every tile inside the outline")

    # Tile pins facing the spine of their pair
    facing = 0
    away = []
    for lower, upper in pairs:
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
                    px, py = place_point((x0 + x1) / 2, (y0 + y1) / 2, tile_width, tile_height,
                                         component["orient"])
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
    for label, prefixes, wanted in settings["pin_sides"]:
        group = {name: pin for name, pin in signal_pins.items() if name.startswith(prefixes)}
        wrong = [name for name, pin in group.items()
                 if "x" not in pin or wanted not in side(pin["x"], pin["y"], die)]
        report.check(group and not wrong, "%d %s pins on the %s edge, %d elsewhere%s"
                     % (len(group) - len(wrong), label, wanted, len(wrong),
                        (" (%s)" % ", ".join(sorted(wrong)[:4])) if wrong else ""))
    return finish(report, lead, channels, spines)


def finish(report, lead, channels, spines):
    widest = "%.2f um" % max(channels) if channels else "none"
    if len(spines) > 1:
        spine_text = "spines %s um" % "/".join("%.2f" % spine for spine in spines)
    else:
        spine_text = "spine %s" % ("%.2f um" % spines[0] if spines else "none")
    verdict = "FAIL" if report.failures else "pass"
    print("top outline %s: %s, widest channel %s, %s, %d checks failed"
          % (verdict, lead, widest, spine_text, len(report.failures)))
    return 1 if report.failures else 0


def run():
    try:
        return main()
    except ReadError as error:
        print("top outline FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(run())
