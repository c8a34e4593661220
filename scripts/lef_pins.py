#!/usr/bin/env python3
# ==========================================================================
# lef_pins.py  Pins of two abstracts of one block, compared
# ==========================================================================

import argparse
import re
import sys


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("lef_pins: cannot read %s (%s)" % (path, error))
    if text.startswith(TABLE_HEAD):
        return read_table(path, text)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not size or not pins:
        sys.exit("lef_pins: %s has no SIZE or no PIN" % path)
    return size.groups(), pins


# A pin table keeps an earlier release's abstract in the repository: its
# size and each pin's shapes as one line, in the form that the comparison
# reads.
TABLE_HEAD = "# lef_pins table"


def read_table(path, text):
    size = None
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ", 2)
        if fields[0] == "SIZE" and len(fields) == 3 and size is None:
            size = tuple(fields[1:])
        elif fields[0] == "PIN" and len(fields) == 3 and fields[1] not in pins:
            pins[fields[1]] = fields[2]
        else:
            sys.exit("lef_pins: %s line %d cannot be read" % (path, number))
    if not size or not pins:
        sys.exit("lef_pins: %s has no SIZE or no PIN" % path)
    return size, pins


def write_table(path, source, note, size, pins):
    with open(path, "w") as table:
        table.write("%s, written by scripts/lef_pins.py --write; do not edit\n" % TABLE_HEAD)
        table.write("# from %s\n" % note)
        table.write("SIZE %s %s\n" % size)
        for name in sorted(pins):
            table.write("PIN %s %s\n" % (name, pins[name]))
    print("lef_pins: %d pins and the size of %s written to %s" % (len(pins), source, path))


# The part of a pin's text before its first PORT: direction, use and shape
# class
def kind(text):
    return text.split(" PORT", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two abstracts.")
    parser.add_argument("--old", help="abstract or pin table of the earlier release")
    parser.add_argument("--new", required=True, help="abstract of this build")
    parser.add_argument("--write", help="write the pin table of --new to this file, and compare nothing")
    parser.add_argument("--note", default="", help="what the table was written from, for its header")
    parser.add_argument("--names-only", action="store_true",
                        help="compare each pin's name, direction and use, not its shapes or the size")
    args = parser.parse_args()

    if args.write:
        new_size, new_pins = read_pins(args.new)
        write_table(args.write, args.new, args.note or args.new, new_size, new_pins)
        return 0
    if not args.old:
        parser.error("--old is needed for a comparison")

    old_size, old_pins = read_pins(args.old)
    new_size, new_pins = read_pins(args.new)
    if args.names_only:
        old_pins = dict((name, kind(text)) for name, text in old_pins.items())
        new_pins = dict((name, kind(text)) for name, text in new_pins.items())
    faults = []
    if old_size != new_size and not args.names_only:
        faults.append("size %s by %s, was %s by %s" % (new_size + old_size))
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append("pin %s is gone" % name)
        elif name not in old_pins:
            faults.append("pin %s is new" % name)
        elif old_pins[name] != new_pins[name]:
            faults.append("pin %s changed" % name)
    for fault in faults[:20]:
        print("  FAIL: %s" % fault)
    if faults:
        print("lef_pins FAIL: %d differences between %s and %s" % (len(faults), args.new, args.old))
        return 1
    what = "pin names, directions and uses" if args.names_only else "pins and the size"
    print("lef_pins pass: %d %s of %s equal those of %s" % (len(new_pins), what, args.new, args.old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
