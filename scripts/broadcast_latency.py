#!/usr/bin/env python3
# ==========================================================================
# broadcast_latency.py  Counts feature broadcast stages on the netlists
# ==========================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_verilog  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
TOP             = "gbdt_scorer"
TILE            = "gbdt_tile"
TILE_INSTANCE   = re.compile(r"^u_tile_\d+$")
TILE_COUNT      = 8

# The fabric input register is the feat_ output register of the stream
# input block. Its 72 bits are the valid, lane, slot, beat and data flops.
FABRIC_REGISTER = re.compile(r"^u_stream_input\.feat_(valid|lane|slot|beat|data)(\[\d+\])?\$")
FABRIC_BITS     = 1 + 1 + 1 + 5 + 64

STORE_MASTER    = "fakeregfile_64x64"
STORE_PINS      = ("wen_in", "waddr_in", "wdata_in")
STORE_COUNT     = 2

EDGE_LIMIT      = 6

# A search deeper than this many registers means a loop on the path
SEARCH_DEPTH    = 16

# Scan is held off in function mode. A stitched netlist would otherwise
# lead the search along the chains through every register.
SCAN_PINS       = ("SI", "SE")

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


class Fail(Exception):
    pass


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
class Graph:
    """Drivers of every bit in one module. A driver is a port, a cell
    output or a constant, and each cell knows its data inputs."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.driver = {}
        self.instances = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances:
            self.instances[instance["name"]] = instance
            master = instance["master"]
            if master in blocks:
                directions = {pin: blocks[master].ports[pin] for pin in blocks[master].ports}
            elif master in cells:
                directions = cells[master]["pins"]
            else:
                raise Fail("%s: no Liberty cell or netlist for %s (%s)" % (module.name, master, instance["name"]))
            for pin, bits in instance["pins"].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = directions.get(pin, directions.get(base))
                if direction is None:
                    raise Fail("%s: pin %s of %s is not in its cell" % (module.name, pin, master))
                if direction == "output":
                    for index, bit in enumerate(reversed(bits)):
                        if bit in self.driver:
                            raise Fail("%s: %s has two drivers" % (module.name, bit))
                        self.driver[bit] = ("cell", instance["name"], pin, index)
        for left, right in module.assigns:
            self.driver[left] = ("net", right)

    def data_inputs(self, instance, cell):
        """Input bits that a cell's output follows. A register's data pins
        only, so clocks, scan pins and asynchronous controls are left out."""
        pins = instance["pins"]
        if cell["sequential"]:
            names = [pin for pin in pins if pin in cell["next_state"] and pin not in SCAN_PINS]
        else:
            names = [pin for pin in pins if cell["pins"].get(pin) == "input"]
        return [bit for pin in names for bit in pins[pin]]


def search(graph, cells, bit, is_fabric, depth, memo):
    """Register counts to a bit from a fabric register, and from each module
    input bit as (port bit, registers)."""
    key = (bit, depth)
    if key in memo:
        return memo[key]
    here = set()
    here_ports = set()
    memo[key] = (here, here_ports)
    driver = graph.driver.get(bit)
    if driver is None:
        if bit.startswith("1'b"):
            return memo[key]
        raise Fail("%s: %s has no driver" % (graph.module.name, bit))
    if driver[0] == "port":
        here_ports.add((driver[1], 0))
    elif driver[0] == "net":
        inner, inner_ports = search(graph, cells, driver[1], is_fabric, depth, memo)
        here |= inner
        here_ports |= inner_ports
    else:
        instance = graph.instances[driver[1]]
        cell = cells.get(instance["master"])
        if is_fabric(instance):
            here.add(0)
        elif cell is None or cell["memory"]:
            pass
        else:
            step = 1 if cell["sequential"] else 0
            if step and depth == 0:
                raise Fail("%s: search passed %d registers behind %s, a loop near the feature path"
                           % (graph.module.name, SEARCH_DEPTH, bit))
            for source in graph.data_inputs(instance, cell):
                inner, inner_ports = search(graph, cells, source, is_fabric, depth - step, memo)
                here |= {count + step for count in inner}
                here_ports |= {(port, count + step) for port, count in inner_ports}
    return memo[key]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the clock edges from the fabric input register "
                                                 "to the feature-store writes of every tile.")
    parser.add_argument("--top-netlist", default="build/gbdt_scorer/synth.v")
    parser.add_argument("--tile-netlist", default="build/gbdt_tile/synth.v")
    parser.add_argument("--lib-dir", default=LIB_DIR,
                        help="folder whose SS cell libraries and macro libraries are read")
    parser.add_argument("--limit", type=int, default=EDGE_LIMIT)
    args = parser.parse_args()

    try:
        libs = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_SS_*.lib*"))
                      + glob.glob(os.path.join(args.lib_dir, "fake*.lib")))
        if not libs:
            raise Fail("no Liberty files under %s" % args.lib_dir)
        cells = read_liberty(libs)
        top = read_verilog(args.top_netlist).get(TOP)
        tile = read_verilog(args.tile_netlist).get(TILE)
        if top is None or tile is None:
            raise Fail("module %s or %s missing from the netlists" % (TOP, TILE))

        # Tile: register counts from each input port bit to the store pins
        tile_graph = Graph(tile, cells, {})
        stores = [i for i in tile.instances if i["master"] == STORE_MASTER]
        if len(stores) != STORE_COUNT:
            raise Fail("%d feature stores in the tile netlist, expected %d" % (len(stores), STORE_COUNT))
        sinks = []
        for store in stores:
            for pin in STORE_PINS:
                if pin not in store["pins"]:
                    raise Fail("%s has no %s" % (store["name"], pin))
                sinks += [(store["name"], pin, bit) for bit in store["pins"][pin]]
        memo = {}
        tile_paths = {}
        for store, pin, bit in sinks:
            _, ports = search(tile_graph, cells, bit, lambda instance: False, SEARCH_DEPTH, memo)
            feature_ports = {(port, count) for port, count in ports if port.startswith("feat_")}
            if not feature_ports:
                raise Fail("%s/%s (%s) is not reached from a feat_ input" % (store, pin, bit))
            tile_paths[(store, pin, bit)] = feature_ports

        # Top: register counts from the fabric input register to each tile pin
        top_graph = Graph(top, cells, {TILE: tile})
        fabric = [i["name"] for i in top.instances if FABRIC_REGISTER.match(i["name"])]
        not_register = [name for name in fabric if not cells.get(top_graph.instances[name]["master"],
                                                                  {}).get("sequential")]
        if len(fabric) != FABRIC_BITS:
            raise Fail("%d fabric input register bits found by name, expected %d" % (len(fabric), FABRIC_BITS))
        if not_register:
            raise Fail("fabric input register bits that are not registers: %s" % ", ".join(not_register[:4]))
        fabric_set = set(fabric)
        tiles = sorted((i for i in top.instances if i["master"] == TILE and TILE_INSTANCE.match(i["name"])),
                       key=lambda i: int(i["name"].rsplit("_", 1)[1]))
        if len(tiles) != TILE_COUNT:
            raise Fail("%d tiles in the top netlist, expected %d" % (len(tiles), TILE_COUNT))

        memo = {}
        edges = {}
        for instance in tiles:
            counts = set()
            for (store, pin, bit), ports in tile_paths.items():
                reached = set()
                for port, inside in ports:
                    base = re.sub(r"\[\d+\]$", "", port)
                    bits = instance["pins"].get(base)
                    if bits is None:
                        raise Fail("%s: %s is not connected" % (instance["name"], base))
                    index = int(port[len(base) + 1:-1]) if port != base else 0
                    if index >= len(bits):
                        raise Fail("%s: %s is narrower than the tile port" % (instance["name"], base))
                    net = bits[len(bits) - 1 - index]
                    found, _ = search(top_graph, cells, net, lambda i: i["name"] in fabric_set,
                                      SEARCH_DEPTH, memo)
                    # The store's write edge is the last one counted
                    reached |= {outside + inside + 1 for outside in found}
                if not reached:
                    raise Fail("%s: %s/%s (%s) is not reached from the fabric input register"
                               % (instance["name"], store, pin, bit))
                counts |= reached
            edges[instance["name"]] = counts
    except (Fail, ReadError) as error:
        print("broadcast latency FAIL: %s" % error)
        return 1

    # Figures
    for name, counts in edges.items():
        print("  %-9s %s edges" % (name, ",".join(str(c) for c in sorted(counts))))
    all_counts = set().union(*edges.values())
    worst = max(all_counts)
    equal = all(len(counts) == 1 for counts in edges.values()) and len(all_counts) == 1
    verdict = "pass" if equal and worst <= args.limit else "FAIL"
    print("broadcast latency %s: %s edges from the fabric input register to the feature stores, "
          "%s at all %d tiles, limit %d"
          % (verdict, "/".join(str(c) for c in sorted(all_counts)), "equal" if equal else "NOT equal",
             len(edges), args.limit))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
