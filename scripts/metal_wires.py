#!/usr/bin/env python3
# ==========================================================================
# metal_wires.py  Wire surgery on the DEF of a metal fix
# ==========================================================================
"""Cut a changed net's wiring back at the pins it lost, prune wire that
ends nowhere, and splice routed nets into a DEF. Only the NETS statements
of the nets in the fix's log are touched, and nothing on or above the
lowest held layer is removed."""

import argparse
import re
import sys


class WireError(Exception):
    pass


# --------------------------------------------------------------------------
# Technology
# --------------------------------------------------------------------------
def read_tech(path):
    text = open(path).read()
    units = 1000.0
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\w+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if not width:
                raise WireError("layer %s has no WIDTH" % match.group(1))
            widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\w+)[^\n]*$(.*?)^END\s+\1", text, re.M | re.S):
        shapes = []
        for layer, rect in re.findall(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.\s]+);", match.group(2)):
            values = [float(v) for v in rect.split()]
            shapes.append((layer, values))
        vias[match.group(1)] = shapes
    return units, widths, vias


# --------------------------------------------------------------------------
# DEF nets
# --------------------------------------------------------------------------
def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise WireError("no NETS section")
    return match


def statements(body):
    """Net name to (start, end) of its statement in the NETS body."""
    spans = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        spans[match.group(1)] = (match.start(), match.end())
    return spans


def split_routing(statement):
    """Head of the statement, the routing elements, and the tail."""
    match = re.search(r"\+\s+ROUTED\s", statement)
    if not match:
        return statement.rstrip().rstrip(";"), [], ""
    head = statement[:match.start()]
    rest = statement[match.end():]
    tail_match = re.search(r"\s\+\s+(?!ROUTED)\w", rest)
    tail = ""
    if tail_match:
        tail = rest[tail_match.start():]
        rest = rest[:tail_match.start()]
    rest = rest.strip().rstrip(";").strip()
    elements = [part.strip() for part in re.split(r"\bNEW\b", rest) if part.strip()]
    return head, elements, tail.strip().rstrip(";").strip()


def element_shapes(element, tech, dbu):
    """Rectangles (layer, x1, y1, x2, y2) in DEF units of one element."""
    units, widths, vias = tech
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if layer not in widths:
        raise WireError("element on unknown layer: %s" % element)
    half = int(round(widths[layer] * dbu / 2))
    points = []
    shapes = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = values[0]
            y = values[1]
            if len(values) > 2:
                raise WireError("point extension not read: %s" % element)
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = [int(v) for v in words[index + 2:close]]
            x, y = points[-1]
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index = close + 1
        elif word in vias:
            x, y = points[-1]
            for via_layer, (x1, y1, x2, y2) in vias[word]:
                shapes.append((via_layer, x + int(round(x1 * dbu)), y + int(round(y1 * dbu)),
                               x + int(round(x2 * dbu)), y + int(round(y2 * dbu))))
            index += 1
        elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"):
            raise WireError("element keyword %s not read: %s" % (word, element))
        else:
            raise WireError("cannot read %r in %s" % (word, element))
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if len(points) == 1 and not shapes:
        raise WireError("element with no shape: %s" % element)
    return shapes


def element_ends(element, tech, dbu):
    """Regions of an element that must meet other metal: the two end
    squares of a segment, the pads of a via. A patch has none."""
    units, widths, vias = tech
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if "RECT" in words:
        return []
    if words[-1] in vias:
        return [s for s in element_shapes(element, tech, dbu) if s[0].startswith("M")]
    half = int(round(widths[layer] * dbu / 2))
    points = []
    index = 1
    while index < len(words):
        close = words.index(")", index)
        x, y = words[index + 1], words[index + 2]
        last = points[-1] if points else None
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index = close + 1
    return [(layer, x - half, y - half, x + half, y + half) for x, y in (points[0], points[-1])]


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def layer_number(layer):
    match = re.match(r"[MV](\d+)$", layer)
    if not match:
        raise WireError("layer %s not numbered" % layer)
    return int(match.group(1))


# --------------------------------------------------------------------------
# The fix's log
# --------------------------------------------------------------------------
def read_log(path):
    nets, cuts, pins, new = [], {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            nets.append(words[1])
        elif words[0] in ("cut", "pin"):
            net, layer = words[1], words[2]
            box = (layer,) + tuple(int(v) for v in words[3:7])
            if words[0] == "cut":
                cuts.setdefault(net, []).append(box)
            else:
                pins.setdefault(net, []).append((box, words[7].replace("\\", "")))
        elif words[0] == "new":
            new.setdefault(words[1], []).append(words[2].replace("\\", ""))
        else:
            raise WireError("cannot read log line %r" % line)
    if not nets:
        raise WireError("%s names no changed net" % path)
    return nets, cuts, pins, new


# --------------------------------------------------------------------------
# Surgery
# --------------------------------------------------------------------------
def prune(elements, shapes, ends, anchors, held):
    """Drop elements below the held layer that end nowhere: a segment end
    or a via pad that meets no other element and no pin. Returns the
    indices kept."""
    alive = set(range(len(elements)))
    movable = {i for i in alive if max(layer_number(s[0]) for s in shapes[i]) < held}

    def loose(i):
        if not ends[i]:
            return not any(touch(a, b) for a in shapes[i] for j in alive if j != i for b in shapes[j])
        for end in ends[i]:
            if any(touch(end, p) for p in anchors):
                continue
            if not any(touch(end, b) for j in alive if j != i for b in shapes[j]):
                return True
        return False

    changed = True
    while changed:
        changed = False
        for i in sorted(alive & movable):
            if loose(i):
                alive.discard(i)
                changed = True
    return sorted(alive)


def min_area_patches(elements, kept, removed, tech, dbu):
    """A via pad whose wire was pruned away keeps too little metal on its
    layer, so it gets a patch along the layer's direction."""
    widths = tech[1]
    patches = []
    for i in kept:
        words = elements[i].replace("(", " ( ").replace(")", " ) ").split()
        if words[-1] not in tech[2]:
            continue
        x, y = int(words[2]), int(words[3])
        for pad in element_ends(elements[i], tech, dbu):
            layer = pad[0]
            if layer not in PATCH:
                continue
            others = [j for j in kept if j != i and elements[j].split()[-1] not in tech[2]]
            if any(touch(pad, s) for j in others for s in element_shapes(elements[j], tech, dbu)):
                continue
            if not any(touch(pad, s) for j in removed for s in element_shapes(elements[j], tech, dbu)):
                continue
            patch = "%s ( %d %d ) RECT ( %d %d %d %d )" % ((layer, x, y) + PATCH[layer])
            if patch not in patches:
                patches.append(patch)
    return patches


# Patches that meet each layer's minimum area around a via, along its
# preferred direction
PATCH = {"M2": (-20, -9, 20, 9), "M3": (-9, -20, 9, 20), "M4": (-42, -12, 42, 12)}


def segment(element):
    """Layer and end points of a two-point segment, else None."""
    match = re.match(r"(M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$", element.strip())
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return layer, x1, y1, x2, y2


def merge(old, new, tech, dbu):
    """New segments that run along a kept segment of the same track are cut
    back to its end, or dropped where it covers them."""
    tracks = []
    for element in old:
        found = segment(element)
        if found:
            tracks.append(found)
    merged = []
    for element in new:
        found = segment(element)
        if not found:
            merged.append(element)
            continue
        layer, x1, y1, x2, y2 = found
        vertical = x1 == x2
        low, high = sorted((y1, y2) if vertical else (x1, x2))
        for other in tracks:
            o_layer, ox1, oy1, ox2, oy2 = other
            if o_layer != layer or (ox1 == ox2) != vertical:
                continue
            if (vertical and ox1 != x1) or (not vertical and oy1 != y1):
                continue
            o_low, o_high = sorted((oy1, oy2) if vertical else (ox1, ox2))
            if o_low <= low and high <= o_high:
                low = high = None
                break
            if o_low <= low < o_high < high:
                low = o_high
            elif low < o_low < high <= o_high:
                high = o_low
        if low is None:
            continue
        if vertical:
            merged.append("%s ( %d %d ) ( * %d )" % (layer, x1, low, high))
        else:
            merged.append("%s ( %d %d ) ( %d * )" % (layer, low, y1, high))
    return merged


def distance(a, b):
    dx = max(a[1] - b[3], b[1] - a[3], 0)
    dy = max(a[2] - b[4], b[2] - a[4], 0)
    return dx + dy


def tap(elements, targets, tech, dbu, low, high):
    """A point of the kept wire on a routing layer from low to high, a
    segment end or a via pad, nearest the new pins, as a square of the
    layer's wire width."""
    widths = tech[1]
    best = None
    for element in elements:
        for end in element_ends(element, tech, dbu):
            if not low <= layer_number(end[0]) <= high:
                continue
            x = (end[1] + end[3]) // 2
            y = (end[2] + end[4]) // 2
            half = int(round(widths[end[0]] * dbu / 2))
            square = (end[0], x - half, y - half, x + half, y + half)
            reach = min(distance(square, target) for target in targets)
            if best is None or reach < best[0]:
                best = (reach, square)
    return best[1] if best else None


def rebuild(head, elements, tail):
    if not elements:
        text = head.rstrip()
    else:
        text = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(elements)
    if tail:
        text += " " + tail
    return text + " ;"


def edit_nets(text, nets, change):
    match = nets_section(text)
    body = match.group(1)
    spans = statements(body)
    missing = [n for n in nets if n not in spans]
    if missing:
        raise WireError("nets not in the DEF: %s" % " ".join(missing))
    pieces = []
    position = 0
    for start, end, name in sorted((s, e, n) for n, (s, e) in spans.items() if n in nets):
        pieces.append(body[position:start])
        leading = re.match(r"\s*", body[start:end]).group(0)
        pieces.append(leading + change(name, body[start:end].strip()))
        position = end
    pieces.append(body[position:])
    return text[:match.start(1)] + "".join(pieces) + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["cut", "splice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--routed", help="DEF of the routing session (splice)")
    parser.add_argument("--log", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--held", type=int, default=5, help="lowest held metal")
    parser.add_argument("--taps", help="commands for the routing session (cut)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tech = read_tech(args.tech)
        text = open(args.def_path).read()
        dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
        nets, cuts, pins, new = read_log(args.log)
        report = []
        commands = []

        routed = {}
        if args.mode == "splice":
            if not args.routed:
                raise WireError("splice needs --routed")
            routed_text = open(args.routed).read()
            body = nets_section(routed_text).group(1)
            for name, (start, end) in statements(body).items():
                if name in nets:
                    routed[name] = split_routing(body[start:end].strip())[1]
            missing = [n for n in nets if n not in routed]
            if missing:
                raise WireError("routed DEF lacks nets: %s" % " ".join(missing))
        elif not args.taps:
            raise WireError("cut needs --taps")

        def change(name, statement):
            head, elements, tail = split_routing(statement)
            shapes = [element_shapes(e, tech, dbu) for e in elements]
            before = len(elements)
            if args.mode == "cut":
                keep = [i for i, s in enumerate(shapes)
                        if not any(touch(a, c) for a in s for c in cuts.get(name, []))]
                reached = [elements[i] for i in range(before) if i not in keep
                           and max(layer_number(x[0]) for x in shapes[i]) >= args.held]
                if reached:
                    raise WireError("%s: a cut reaches a held layer: %s" % (name, reached[0]))
                elements = [elements[i] for i in keep]
                shapes = [shapes[i] for i in keep]
                ends = [element_ends(e, tech, dbu) for e in elements]
                keep = prune(elements, shapes, ends, [box for box, _ in pins.get(name, [])], args.held)
                patches = min_area_patches(elements, keep, [i for i in range(len(elements)) if i not in keep],
                                           tech, dbu)
                elements = [elements[i] for i in keep] + patches
                shapes = [element_shapes(e, tech, dbu) for e in elements]

                # The kept wire is held in the routing session, and each new
                # pin is routed to a tap on it. A net without wire is routed
                # whole, and one with no new pin is not routed.
                if elements and name in new:
                    targets = [box for box, label in pins.get(name, []) if label in new[name]]
                    if not targets:
                        raise WireError("%s: no shape for its new pins" % name)
                    box = tap(elements, targets, tech, dbu, 2, args.held - 1)
                    if box is None:
                        raise WireError("%s: no wire on M2 to M%d for a tap" % (name, args.held - 1))
                    commands.append("fix_branch {%s} %s %d %d %d %d {%s}"
                                    % ((name,) + box + (" ".join(new[name]),)))
                elif elements:
                    commands.append("fix_keep {%s}" % name)
                report.append("%-24s %4d elements, %4d kept" % (name, before, len(elements)))
                return rebuild(head, elements, tail)

            added = merge(elements, [e for e in routed[name] if e not in elements], tech, dbu)
            elements = elements + added
            shapes = [element_shapes(e, tech, dbu) for e in elements]
            ends = [element_ends(e, tech, dbu) for e in elements]
            keep = prune(elements, shapes, ends, [box for box, _ in pins.get(name, [])], args.held)
            patches = min_area_patches(elements, keep, [i for i in range(len(elements)) if i not in keep],
                                       tech, dbu)
            report.append("%-24s %4d elements, %4d routed, %4d pruned, %d patches"
                          % (name, before, len(added), len(elements) - len(keep), len(patches)))
            return rebuild(head, [elements[i] for i in keep] + patches, tail)

        text = edit_nets(text, nets, change)
        open(args.out, "w").write(text)
        if args.mode == "cut":
            with open(args.taps, "w") as out:
                out.write("\n".join(commands) + "\n")
        for line in report:
            print("metal_wires %s: %s" % (args.mode, line))
    except (WireError, OSError, AttributeError, ValueError) as error:
        print("metal_wires: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
