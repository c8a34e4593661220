#!/usr/bin/env python3
# ==========================================================================
# tie_gate_enable.py  Copy of a netlist with one clock gate's enable tied
# ==========================================================================
# A bad input for the SRAM clock check: the named gate's ENA pin is tied to
# 1 (open in every cycle) or to 0 (shut), and the rest of the netlist is
# copied as it stands.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie one clock gate's enable in a copy of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="instance name of the gate, as in the netlist")
    parser.add_argument("--value", required=True, choices=["0", "1"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"(ICG\w+\s+\\?%s\s*\()(.*?)(\);)" % re.escape(args.gate), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("tie_gate_enable: %d gates named %s in %s" % (len(found), args.gate, args.netlist))
    pins, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b%s)" % args.value, found[0][1])
    if count != 1:
        sys.exit("tie_gate_enable: gate %s has %d ENA pins" % (args.gate, count))
    text = pattern.sub(lambda match: match.group(1) + pins + match.group(3), text)
    open(args.out, "w").write(text)
    print("tie_gate_enable: %s ENA tied to %s in %s" % (args.gate, args.value, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
