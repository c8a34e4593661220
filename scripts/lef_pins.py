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
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not size or not pins:
        sys.exit("lef_pins: %s has no SIZE or no PIN" % path)
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of two abstracts.")
    parser.add_argument("--old", required=True, help="abstract of the earlier release")
    parser.add_argument("--new", required=True, help="abstract of this build")
    args = parser.parse_args()

    old_size, old_pins = read_pins(args.old)
    new_size, new_pins = read_pins(args.new)
    faults = []
    if old_size != new_size:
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
    print("lef_pins pass: %d pins and the size of %s equal those of %s" % (len(new_pins), args.new, args.old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
