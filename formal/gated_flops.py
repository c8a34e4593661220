#!/usr/bin/env python3
# ==========================================================================
# gated_flops.py  Gated flops rewritten as enabled flops on one clock
# ==========================================================================
# Input is a flattened design after proc and opt_clean, written as JSON, in
# which the clock gate cells were kept as black boxes. Every flop clocked by
# a gate's GCLK becomes a $dffe on the gate's CLK with EN = ENA | SE, and the
# gate is removed. A second JSON of the same design elaborated with the
# gates' latch model gives an independent count of the gated flop bits of
# each gate instance, which must match.

import argparse
import json
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$ff"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    sys.exit("gated_flops: " + message)


def parameter(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def binary(value):
    return format(value, "032b")


def top_module(design, top):
    if top not in design["modules"]:
        fail("module %s not in the design" % top)
    return design["modules"][top]


def users_of(module):
    users = defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                for bit in bits:
                    users[bit].append((name, port))
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                users[bit].append(("port " + name, "output"))
    return users


def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    return drivers


def named_bit(module, bit, suffix):
    for name, net in module["netnames"].items():
        if net["bits"] == [bit] and name.endswith(suffix):
            return name[:-len(suffix)]
    return None


def gated_bits_by_latch(design, top):
    # In the latch model each GCLK is an $and of CLK and a latch output
    module = top_module(design, top)
    drivers = drivers_of(module)
    latch_outputs = {cell["connections"]["Q"][0] for cell in module["cells"].values()
                     if cell["type"] == "$dlatch"}
    counts = defaultdict(int)
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES or "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        driver = drivers.get(clock)
        if driver is None or module["cells"][driver]["type"] != "$and":
            continue
        inputs = module["cells"][driver]["connections"]["A"] + module["cells"][driver]["connections"]["B"]
        if not latch_outputs.intersection(inputs):
            continue
        instance = named_bit(module, clock, ".GCLK")
        if instance is None:
            fail("latch model: no GCLK name for the clock of %s" % name)
        counts[instance] += parameter(cell["parameters"]["WIDTH"])
    return counts, len(latch_outputs)


def main():
    parser = argparse.ArgumentParser(description="Rewrite gated flops as enabled flops on the ungated clock.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate-cell", action="append", required=True, help="clock gate cell type")
    parser.add_argument("--design", required=True, help="JSON with the gates as black boxes")
    parser.add_argument("--latch-design", required=True, help="JSON of the same design with the latch model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong", choices=["rotate", "drop"],
                        help="a wrong rewrite for the checks: each gate's flops take the next gate's enable "
                             "(rotate), or one flop loses its gate (drop)")
    args = parser.parse_args()

    design = json.load(open(args.design))
    module = top_module(design, args.top)
    for name, cell in module["cells"].items():
        definition = design["modules"].get(cell["type"], {})
        if "blackbox" in definition.get("attributes", {}) and cell["type"] not in args.gate_cell:
            fail("unexpected black box %s (%s)" % (name, cell["type"]))
        if cell["type"] in LATCH_TYPES:
            fail("latch %s outside the clock gates" % name)
        if not cell["type"].startswith("$") and cell["type"] not in args.gate_cell:
            fail("cell %s of type %s left after flatten" % (name, cell["type"]))

    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] in args.gate_cell}
    if not gates:
        fail("no clock gates of types %s in %s" % (", ".join(args.gate_cell), args.top))
    users = users_of(module)
    clocks = {cell["connections"]["CLK"][0] for cell in gates.values()}
    if len(clocks) != 1:
        fail("the gates take %d different clocks" % len(clocks))
    clock = clocks.pop()

    # One enable net for each gate
    bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits += [bit for cell in module["cells"].values() for value in cell["connections"].values() for bit in value]
    next_bit = 1 + max(bit for bit in bits if isinstance(bit, int))
    enables = {}
    for name, cell in sorted(gates.items()):
        enables[name] = next_bit
        module["cells"][name + ".enable_or"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": [next_bit]},
        }
        module["netnames"][name + ".enable"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
    if args.wrong == "rotate":
        names = sorted(gates)
        enables = {name: enables[names[(index + 1) % len(names)]] for index, name in enumerate(names)}

    # Rewrite every user of each GCLK
    rewritten = defaultdict(int)
    flops = defaultdict(int)
    dropped = False
    for name, cell in sorted(gates.items()):
        gated_clock = cell["connections"]["GCLK"][0]
        if not users[gated_clock]:
            fail("gate %s drives nothing" % name)
        for user, port in users[gated_clock]:
            flop = module["cells"].get(user)
            if flop is None or flop["type"] != "$dff" or port != "CLK":
                fail("GCLK of %s reaches %s pin %s, which is not the clock of a $dff" % (name, user, port))
            if parameter(flop["parameters"]["CLK_POLARITY"]) != 1:
                fail("%s takes the falling edge of GCLK of %s" % (user, name))
            flop["type"] = "$dffe"
            flop["parameters"]["EN_POLARITY"] = binary(1)
            flop["port_directions"]["EN"] = "input"
            flop["connections"]["CLK"] = [clock]
            flop["connections"]["EN"] = [enables[name]]
            if args.wrong == "drop" and not dropped:
                flop["connections"]["EN"] = ["1"]
                dropped = True
                continue
            rewritten[name] += parameter(flop["parameters"]["WIDTH"])
            flops[name] += 1
        del module["cells"][name]

    # Every state element left must sit on the one clock, rising edge
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            if cell["connections"].get("CLK") != [clock]:
                fail("flop %s is not on the ungated clock" % name)
            if parameter(cell["parameters"].get("CLK_POLARITY", binary(1))) != 1:
                fail("flop %s takes the falling edge" % name)
        elif cell["type"].startswith("$mem") and "CLK" in cell["connections"]:
            fail("memory %s left in the design" % name)
    for cell_type in args.gate_cell:
        design["modules"].pop(cell_type, None)

    # Independent count from the latch model
    latch_counts, latches = gated_bits_by_latch(json.load(open(args.latch_design)), args.top)
    if latches != len(gates):
        fail("%d gates as black boxes but %d latches in the latch model" % (len(gates), latches))
    if dict(latch_counts) != dict(rewritten):
        for instance in sorted(set(latch_counts) | set(rewritten)):
            print("  %-48s rewritten %4d bits, latch model %4d bits"
                  % (instance, rewritten.get(instance, 0), latch_counts.get(instance, 0)))
        fail("rewritten flop bits differ from the gated flop bits of the latch model")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)

    print("gated_flops: %s, %d gates, %d flops of %d bits rewritten onto the clock, matching the latch model%s"
          % (args.top, len(gates), sum(flops.values()), sum(rewritten.values()),
             ", wrong rewrite: " + args.wrong if args.wrong else ""))
    for instance in sorted(rewritten):
        print("  %-48s %3d flops %4d bits" % (instance, flops[instance], rewritten[instance]))

if __name__ == "__main__":
    main()
