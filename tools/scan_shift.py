#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan shift simulation of routed netlists with poppy
# ==========================================================================

import argparse
import os
import pathlib
import random
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from netlist import ReadError, read_verilog  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
CELL_DIR     = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES   = "asap7sc7p5t_*.v"
MODEL_SUFFIX = "_ASAP7_75t_R"
CELL_SUFFIX  = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PLAIN_NAME   = re.compile(r"[A-Za-z_][\w$]*")

SCAN_FLOP    = re.compile(r"^SDFH")
SPARE        = re.compile(r"^spare_\d+_")
CHAIN_CELL   = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE   = re.compile(r"^ICG")

# Resets are held asserted, so that the synchronizers off the chains stay
# known. Every other input is held low.
HELD_HIGH    = {"scan_en"}
HELD_LOW     = {"rst_n", "presetn"}
HALF_PERIOD  = 5
PEEK_SHARES  = (0.25, 0.5, 0.75)
DONE_LINE    = "SCAN SHIFT DONE"

# The project's clock gate and tie cell models come after the kit's and
# replace them. poppy prints the first three such warnings and counts the
# rest in one line, which is taken only if the count makes up the models.
PROJECT_MODELS = {"ICGx1", "ICGx4", "TIEHIx1", "TIELOx1"}
KNOWN_MESSAGES = [re.compile(r"warning: (%s)_ASAP7_75t_R is declared twice; the last stands"
                             % "|".join(sorted(PROJECT_MODELS)))]
MORE_LIKE      = re.compile(r"^poppy: warning: (\d+) more like \[row (\d+)\]$")


def unexpected_messages(lines):
    """Warnings and errors other than the project models' replacements."""
    messages = []
    shown = set()
    summaries = []
    for line in lines:
        if not re.search(r"\b(error|warning|fatal)\b", line, re.I):
            continue
        known = [match for match in (pattern.search(line) for pattern in KNOWN_MESSAGES) if match]
        if known:
            shown.add(known[0].group(1))
            continue
        summary = MORE_LIKE.match(line.strip())
        if summary:
            summaries.append((line, int(summary.group(1))))
            continue
        messages.append(line)
    hidden = sum(count for _, count in summaries)
    if summaries and (len(summaries) > 1 or len(shown) + hidden != len(PROJECT_MODELS)):
        messages.extend(line for line, _ in summaries)
    return messages


class Fail(Exception):
    pass


# --------------------------------------------------------------------------
# Pin directions
# --------------------------------------------------------------------------
def read_cell_ports(files):
    """Ports of every kit cell model, in order, with their directions."""
    cells = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            order = [name.strip() for name in match.group(2).split(",")]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            if set(order) != set(directions):
                raise Fail("cannot read the ports of cell model %s in %s" % (match.group(1), path))
            cells.setdefault(match.group(1), (order, directions))
    if not cells:
        raise Fail("no cell models in %s" % ", ".join(str(path) for path in files))
    return cells


def read_macro_ports(files):
    macros = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            directions = {}
            for port in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                    match.group(2)):
                directions[port.group(2)] = port.group(1)
            macros[match.group(1)] = directions
    return macros


class Directions:
    def __init__(self, cells, macros, modules):
        self.cells = cells
        self.macros = macros
        self.modules = modules

    @staticmethod
    def model(master):
        return CELL_SUFFIX.sub(MODEL_SUFFIX, master)

    def known(self, master):
        return master in self.modules or master in self.macros or self.model(master) in self.cells

    def of(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        if master in self.macros:
            return self.macros[master].get(pin)
        return self.cells.get(self.model(master), (None, {}))[1].get(pin)


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
class Block:
    """Driver of every bit of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.instances = {}
        self.driver = {}
        self.alias = dict(module.assigns)
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", name)
        for instance in module.instances:
            self.instances[instance["name"]] = instance
            for pin, bits in instance["pins"].items():
                direction = directions.of(instance["master"], pin)
                if direction is None:
                    raise Fail("%s: no model gives the direction of %s.%s" % (module.name, instance["master"], pin))
                if direction == "output":
                    for bit in bits:
                        self.driver[bit] = (instance, pin)

    def source(self, bit):
        seen = set()
        while bit not in self.driver and bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return self.driver.get(bit)


def pin_bit(instance, pin):
    bits = instance["pins"].get(pin)
    if not bits or len(bits) != 1:
        raise Fail("%s has no single-bit %s connection" % (instance["name"], pin))
    return bits[0]


def trace_chain(block, out_bit, in_bit, children):
    """Flops and children from in_bit to out_bit, each with the parity of
    the inversions ahead of its input, and the parity at out_bit. A child
    is a hierarchical instance with a chain file of its own."""
    elements = []
    inversions = 0
    bit = out_bit
    for _ in range(len(block.instances) + 2):
        driver = block.source(bit)
        if driver is None:
            raise Fail("%s: %s on the chain to %s has no driver" % (block.module.name, bit, out_bit))
        instance, pin = driver
        if instance == "port":
            if bit != in_bit:
                raise Fail("%s: the chain to %s starts at %s, not %s" % (block.module.name, out_bit, bit, in_bit))
            break
        master = CELL_SUFFIX.sub("", instance["master"])
        if SCAN_FLOP.match(master) and pin == "QN":
            elements.append(("flop", instance["name"], inversions, 1))
            inversions += 1
            bit = pin_bit(instance, "SI")
        elif CHAIN_CELL.match(master) and pin == "Y":
            inversions += master.startswith("INV")
            bit = pin_bit(instance, "A")
        elif instance["master"] in children and pin == "scan_out":
            own = children[instance["master"]].out_parity
            elements.append(("child", instance["name"], inversions, own))
            inversions += own
            bit = pin_bit(instance, "scan_in")
        else:
            raise Fail("%s: %s %s drives the chain to %s" % (block.module.name, instance["master"],
                                                            instance["name"], out_bit))
    else:
        raise Fail("%s: the chain to %s loops" % (block.module.name, out_bit))

    # Counts so far run from out_bit; the result counts from in_bit.
    ordered = [(kind, name, (inversions - from_out - own) % 2)
               for kind, name, from_out, own in reversed(elements)]
    return ordered, inversions % 2


def clock_port(block, bit, memo):
    """Input port that a clock pin's net leads back to, through buffers,
    inverters and clock gates."""
    path = []
    result = None
    for _ in range(256):
        if bit in memo:
            result = memo[bit]
            break
        path.append(bit)
        driver = block.source(bit)
        if driver is None:
            result = "undriven"
            break
        instance, pin = driver
        if instance == "port":
            result = pin
            break
        master = CELL_SUFFIX.sub("", instance["master"])
        if CLOCK_CELL.match(master) and pin == "Y":
            bit = pin_bit(instance, "A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            bit = pin_bit(instance, "CLK")
        else:
            result = "%s %s" % (instance["master"], instance["name"])
            break
    for step in path:
        memo[step] = result
    return result


# --------------------------------------------------------------------------
# Chain files
# --------------------------------------------------------------------------
class ChainFile:
    def __init__(self, path):
        self.path = path
        self.flops = []
        self.out_parity = None
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise Fail("cannot read chain file %s (%s)" % (path, error))
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or line.startswith("# position"):
                continue
            match = re.match(r"^# scan_out parity ([01])$", line.strip())
            if match and self.out_parity is None:
                self.out_parity = int(match.group(1))
                continue
            if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("0", "1") \
                    or self.out_parity is not None:
                raise Fail("%s:%d: cannot read %r" % (path, number, line))
            if int(fields[0]) != len(self.flops):
                raise Fail("%s:%d: position %s out of order" % (path, number, fields[0]))
            self.flops.append((fields[2].replace("\\", ""), int(fields[1])))
        if self.out_parity is None:
            raise Fail("%s has no scan_out parity line" % path)
        if not self.flops:
            raise Fail("%s lists no flop" % path)


def compare_with_file(name, traced, out_parity, chain_file):
    """First difference between a traced chain and its chain file."""
    listed = chain_file.flops
    for position, ((_, flop, parity), (listed_flop, listed_parity)) in enumerate(zip(traced, listed)):
        if flop != listed_flop or parity != listed_parity:
            return "%s position %d: the netlist has %s parity %d, %s lists %s parity %d" % (
                name, position, flop, parity, chain_file.path, listed_flop, listed_parity)
    if len(traced) != len(listed):
        return "%s: the netlist has %d flops, %s lists %d" % (name, len(traced), chain_file.path, len(listed))
    if out_parity != chain_file.out_parity:
        return "%s: the netlist has scan_out parity %d, %s gives %d" % (name, out_parity, chain_file.path,
                                                                         chain_file.out_parity)
    return None


# --------------------------------------------------------------------------
# Chains of the block
# --------------------------------------------------------------------------
class Chain:
    def __init__(self, out_bit, in_bit, column, index):
        self.name = out_bit
        self.out_bit = out_bit
        self.in_bit = in_bit
        self.column = column
        self.index = index
        self.flops = []
        self.out_parity = 0
        self.clocks = set()
        self.peeks = []


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else None


def build_chains(top, block, tile, block_files, children, problems):
    """Expected flops of every chain. A chain with a file of its own takes
    it, and a chain through tiles takes the tile's file for each tile,
    with the top's flops and inversions around them from the netlist."""
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise Fail("%s has no scan_in and scan_out ports" % top.name)
    chains = []
    for column, (out_bit, in_bit) in enumerate(zip(top.bits("scan_out"), top.bits("scan_in"))):
        if port_index(out_bit) != port_index(in_bit):
            raise Fail("the scan ports of %s do not pair up" % top.name)
        chains.append(Chain(out_bit, in_bit, column, port_index(out_bit)))
    unused = set(block_files) - set(chain.index for chain in chains)
    if unused:
        raise Fail("chain files for ports %s, which %s lacks" % (sorted(unused), top.name))

    memo = {"block": {}, "tile": {}}
    for chain in chains:
        try:
            elements, chain.out_parity = trace_chain(block, chain.out_bit, chain.in_bit, children)
        except Fail as error:
            problems.append(str(error))
            elements = None
        if elements is not None:
            for kind, name, parity in elements:
                if kind == "flop":
                    chain.flops.append(("dut", name, parity))
                    continue
                for flop, flop_parity in children[block.instances[name]["master"]].flops:
                    chain.flops.append(("dut." + name, flop, flop_parity ^ parity))

        own_file = block_files.get(chain.index)
        if own_file:
            if elements is not None:
                if any(kind == "child" for kind, _, _ in elements):
                    problems.append("%s passes through a tile and has a chain file" % chain.name)
                problem = compare_with_file(chain.name, chain.flops, chain.out_parity, own_file)
                if problem:
                    problems.append(problem)
            chain.flops = [("dut", name, parity) for name, parity in own_file.flops]
            chain.out_parity = own_file.out_parity
        elif elements is not None and not any(kind == "child" for kind, _, _ in elements):
            problems.append("%s has no chain file and passes through no tile" % chain.name)
            chain.flops = []
            continue
        if not chain.flops:
            problems.append("%s has no expected flops and is not simulated" % chain.name)
            continue

        missing = [name for path, name, _ in chain.flops
                   if name not in (block.instances if path == "dut" else tile.instances)]
        if missing:
            problems.append("%s: %d flops of the chain file are not in the netlist, %s first" % (
                chain.name, len(missing), missing[0]))
            chain.flops = []
            continue
        chain_clocks(chain, block, tile, memo)
        if len(chain.clocks) != 1 or not chain.clocks <= set(top.ports):
            problems.append("%s: flops clocked by %s" % (chain.name, ", ".join(sorted(chain.clocks))))
    return chains


def chain_clocks(chain, block, tile, memo):
    for path, name, _ in chain.flops:
        if path == "dut":
            chain.clocks.add(clock_port(block, pin_bit(block.instances[name], "CLK"), memo["block"]))
            continue
        instance = block.instances[path[len("dut."):]]
        inner = clock_port(tile, pin_bit(tile.instances[name], "CLK"), memo["tile"])
        if inner in instance["pins"]:
            chain.clocks.add(clock_port(block, pin_bit(instance, inner), memo["block"]))
        else:
            chain.clocks.add(inner)


# Spare flops, with every input tied, are on no chain and are not counted.
def is_chain_flop(instance):
    return SCAN_FLOP.match(instance["master"]) and not SPARE.match(instance["name"])


def count_scan_flops(top, modules, children):
    count = 0
    for instance in top.instances:
        if is_chain_flop(instance):
            count += 1
        elif instance["master"] in children:
            count += sum(1 for inner in modules[instance["master"]].instances if is_chain_flop(inner))
    return count


# --------------------------------------------------------------------------
# Fault injection
# --------------------------------------------------------------------------
def inject(text, module_name, flop, mode):
    """Ties the flop's SI low or puts an inverter in front of it."""
    start = re.search(r"^module\s+%s\b" % re.escape(module_name), text, re.M)
    end = text.find("endmodule", start.end()) if start else -1
    if end < 0:
        raise Fail("module %s not found for the fault" % module_name)
    escaped = re.escape(flop if PLAIN_NAME.fullmatch(flop) else "\\" + flop)
    head = re.compile(r"\s%s\s+\(" % escaped).search(text, start.end(), end)
    if not head:
        raise Fail("flop %s not found in %s" % (flop, module_name))
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, head.end(), end)
    if not pin or text.find(";", head.end(), pin.start()) >= 0:
        raise Fail("flop %s has no SI connection" % flop)
    if mode == "break":
        return text[:pin.start(1)] + "1'b0" + text[pin.end(1):]

    inverter = " INVx1%s scan_shift_inverter (.A(%s),\n    .Y(scan_shift_inverted));\n" % (MODEL_SUFFIX,
                                                                                       pin.group(1))
    text = text[:end] + inverter + text[end:]
    text = text[:pin.start(1)] + "scan_shift_inverted" + text[pin.end(1):]
    header_end = text.find(";", start.end())
    return text[:header_end + 1] + "\n wire scan_shift_inverted;" + text[header_end + 1:]


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------
TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

{clocks}
  logic {vector}scan_in = '0;
  wire  {vector}scan_out;
  wire  [{last_peek}:0] peek;
  logic {vector}pattern [CYCLES];
  integer observed;

  // Clocks
{clock_toggles}

  // Flops watched along the chains
{peeks}

  {top} dut (
    {connections}
  );

  // Inputs change and outputs are sampled 3 ns before each rising edge
  initial begin
    $readmemb("{pattern}", pattern);
    observed = $fopen("{observed}", "w");
    #{offset};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(observed, "%b %b", scan_out, peek);
      scan_in = pattern[cycle];
      #{period};
    end
    $fclose(observed);
    $display("{done} %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""


def reference(path, name):
    if PLAIN_NAME.fullmatch(name):
        return "%s.%s" % (path, name)
    return "%s.\\%s " % (path, name)


def wrappers(masters, cells):
    """Cells of other threshold flavours, built on the kit's RVT models."""
    text = []
    for master in sorted(masters):
        model = Directions.model(master)
        order, directions = cells[model]
        text.append("module %s (%s);" % (master, ", ".join(order)))
        text += ["  %s %s;" % (directions[port], port) for port in order]
        text.append("  %s model (%s);" % (model, ", ".join(".%s(%s)" % (port, port) for port in order)))
        text.append("endmodule\n")
    return "\n".join(text)


def testbench(top, clocks, width, cycles, peeks, out):
    connections = []
    for port, direction in top.ports.items():
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            connections.append(".%s(%s)" % (port, "'1" if port in HELD_HIGH else "'0"))
        else:
            connections.append(".%s()" % port)
    return TESTBENCH.format(
        cycles=cycles,
        clocks="\n".join("  logic %s = 1'b0;" % clock for clock in sorted(clocks)),
        vector="[%d:0] " % (width - 1) if "scan_in" in top.ranges else "",
        last_peek=len(peeks) - 1,
        clock_toggles="\n".join("  always #%d %s = ~%s;" % (HALF_PERIOD, clock, clock) for clock in sorted(clocks)),
        peeks="\n".join("  assign peek[%d] = %s.QN;" % (index, path) for index, path in enumerate(peeks)),
        top=top.name,
        connections=",\n    ".join(connections),
        pattern=(out / "pattern.txt").resolve(),
        observed=(out / "observed.txt").resolve(),
        offset=HALF_PERIOD - 3,
        period=2 * HALF_PERIOD,
        done=DONE_LINE)


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
def simulate(args, out, files):
    (out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))
    (out / "observed.txt").unlink(missing_ok=True)
    command = [args.poppy, "sim", "-nospecify", "--threads", str(args.threads), "--build-threads", str(args.threads),
               "-f", str((out / "files.f").resolve()), "--top", "scan_shift_tb", "--seed", str(args.seed)]
    log = out / "sim.log"

    # The simulator gets a session of its own, so that a time-out ends
    # every process it started.
    try:
        process = subprocess.Popen(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except FileNotFoundError:
        raise Fail("simulator %s not found" % args.poppy)
    try:
        output = process.communicate(timeout=args.timeout)[0]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        log.write_text(process.communicate()[0] or "")
        raise Fail("simulation ran past %d s, log %s" % (args.timeout, log))
    log.write_text(output)

    lines = output.splitlines()
    messages = unexpected_messages(lines)
    done = [line for line in lines if line.startswith(DONE_LINE)]
    if process.returncode != 0 or len(done) != 1 or messages:
        for line in (messages or lines)[-20:]:
            print("  " + line)
        raise Fail("simulator exit %d, %d done lines, %d unexpected messages, log %s" % (
            process.returncode, len(done), len(messages), log))
    try:
        rows = [row.split() for row in (out / "observed.txt").read_text().splitlines() if row.strip()]
    except OSError:
        raise Fail("the simulation wrote no observed.txt")
    return rows, log


# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
def delay_seen(observed, sent, minimum):
    """Smallest delay and inversion at which scan_out repeats scan_in over
    at least minimum cycles."""
    cycles = len(observed)
    for delay in range(0, cycles - minimum + 1):
        for inversion in (0, 1):
            if all(observed[k] == "01"[sent[k - delay] ^ inversion] for k in range(delay, cycles)):
                return delay, inversion
    return None


def judge(chain, rows, sent, cycles, extra, peek_count):
    """Verdict, delay seen and notes of one chain."""
    length = len(chain.flops)
    observed = [row[0][chain.column] for row in rows]
    minimum = min(extra, cycles - length) // 2
    seen = delay_seen(observed, sent, minimum)

    # A flop at position p shows on QN, before edge k, the bit sent at
    # edge k - 1 - p, inverted by the parity at its SI and by itself.
    notes = []
    for position, name, parity, column in chain.peeks:
        values = [row[1][peek_count - 1 - column] for row in rows]
        wrong = [cycle for cycle in range(position + 1, cycles)
                 if values[cycle] != "01"[sent[cycle - 1 - position] ^ parity ^ 1]]
        if wrong:
            notes.append("position %d %s: QN differs in %d of %d cycles, first at cycle %d" % (
                position, name, len(wrong), cycles - position - 1, wrong[0]))

    if seen is None:
        tail = set(observed[-minimum:])
        return ("FAIL (stuck at %s)" % tail.pop() if len(tail) == 1 else "FAIL (no delay matches)"), "none", notes
    if seen[0] != length:
        return "FAIL (length)", str(seen[0]), notes
    if seen[1] != chain.out_parity:
        return "FAIL (inverted)", str(seen[0]), notes
    if notes:
        return "FAIL (parity)", str(seen[0]), notes
    return "pass", str(seen[0]), notes


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the block")
    parser.add_argument("--chain", action="append", default=[], metavar="[INDEX=]FILE",
                        help="chain file of the block, with the scan port's index where the port is a bus")
    parser.add_argument("--tile-netlist", help="routed netlist of the tile placed in the block")
    parser.add_argument("--tile-chain", help="chain file of the tile")
    parser.add_argument("--tile-module", default="gbdt_tile")
    parser.add_argument("--cells", default=CELL_DIR, help="folder of the kit's cell models")
    parser.add_argument("--macros", default="macros", help="folder of the SRAM and clock gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=256, help="bits shifted beyond the longest chain")
    parser.add_argument("--break", dest="broken", metavar="FLOP", help="simulate with the SI of FLOP tied low")
    parser.add_argument("--invert", metavar="FLOP", help="simulate with an inverter ahead of the SI of FLOP")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    started = time.time()

    # Models and netlists
    cell_files = sorted(pathlib.Path(args.cells).glob(CELL_FILES))
    macro_files = sorted(pathlib.Path(args.macros).glob("*.sv"))
    if not macro_files:
        raise Fail("no models in %s" % args.macros)
    cells = read_cell_ports(cell_files)
    macros = read_macro_ports(macro_files)
    try:
        block_modules = read_verilog(args.netlist)
        tile_modules = read_verilog(args.tile_netlist) if args.tile_netlist else {}
    except ReadError as error:
        raise Fail(str(error))
    if len(block_modules) != 1:
        raise Fail("%s holds %d modules, expected one" % (args.netlist, len(block_modules)))
    top = next(iter(block_modules.values()))
    modules = dict(block_modules, **tile_modules)
    directions = Directions(cells, macros, modules)
    masters = set(instance["master"] for module in modules.values() for instance in module.instances)
    unknown = sorted(master for master in masters if not directions.known(master))
    if unknown:
        raise Fail("no simulation model for %s" % ", ".join(unknown))

    # Chain files, the tile's checked against the tile netlist
    block_files = {}
    for entry in args.chain:
        index, _, path = entry.rpartition("=")
        if index and not index.isdigit():
            raise Fail("cannot read --chain %s" % entry)
        block_files[int(index) if index else None] = ChainFile(path)
    problems = []
    children = {}
    tile = None
    if args.tile_netlist:
        if args.tile_module not in tile_modules or not args.tile_chain:
            raise Fail("the tile needs module %s in %s and --tile-chain" % (args.tile_module, args.tile_netlist))
        children[args.tile_module] = ChainFile(args.tile_chain)
        tile = Block(tile_modules[args.tile_module], directions)
        traced, parity = trace_chain(tile, "scan_out", "scan_in", {})
        problem = compare_with_file(args.tile_module, traced, parity, children[args.tile_module])
        if problem:
            problems.append(problem)
    block = Block(top, directions)
    chains = build_chains(top, block, tile, block_files, children, problems)
    live = [chain for chain in chains if chain.flops]
    if not live:
        raise Fail("no chain to simulate: %s" % "; ".join(problems))

    # Every scan flop on exactly one chain
    scan_flops = count_scan_flops(top, modules, children)
    listed = sum(len(chain.flops) for chain in chains)
    distinct = len(set((path, name) for chain in chains for path, name, _ in chain.flops))
    if listed != distinct or distinct != scan_flops:
        problems.append("%d scan flops in the netlists, %d on the chains, %d of them distinct" % (
            scan_flops, listed, distinct))

    # Flops watched along each chain
    peeks = []
    for chain in live:
        for share in PEEK_SHARES:
            position = min(int(len(chain.flops) * share), len(chain.flops) - 1)
            path, name, parity = chain.flops[position]
            chain.peeks.append((position, name, parity, len(peeks)))
            peeks.append(reference(path, name))

    # Pattern, a random bit a cycle on each chain
    cycles = max(len(chain.flops) for chain in chains) + args.extra
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pattern.txt").write_text("".join(
        "".join(str(sent[chain.column][cycle]) for chain in chains) + "\n" for cycle in range(cycles)))

    # Netlists as simulated, with a fault where one is asked for
    netlists = [(pathlib.Path(args.netlist), top.name)]
    if args.tile_netlist:
        netlists.append((pathlib.Path(args.tile_netlist), args.tile_module))
    faults = [(flop, mode) for flop, mode in ((args.broken, "break"), (args.invert, "invert")) if flop]
    for flop, _ in faults:
        if not any(instance["name"] == flop for _, name in netlists for instance in modules[name].instances):
            raise Fail("flop %s is in neither netlist" % flop)
    simulated = []
    for path, module_name in netlists:
        names = set(instance["name"] for instance in modules[module_name].instances)
        mine = [(flop, mode) for flop, mode in faults if flop in names]
        if not mine:
            simulated.append(path)
            continue
        text = path.read_text()
        for flop, mode in mine:
            text = inject(text, module_name, flop, mode)
            print("fault: %s of %s in %s" % ("SI tied low" if mode == "break" else "SI inverted", flop, module_name))
        simulated.append(out / ("%s_fault.v" % module_name))
        simulated[-1].write_text(text)

    flavours = set(master for master in masters if CELL_SUFFIX.search(master) and master not in cells)
    (out / "flavours.v").write_text(wrappers(flavours, cells))
    clocks = set().union(*(chain.clocks for chain in live)) & set(top.ports)
    (out / "scan_shift_tb.sv").write_text(testbench(top, clocks, len(chains), cycles, peeks, out))

    # Simulation, kit models first so that the project's clock gate model stands
    simulation_start = time.time()
    rows, log = simulate(args, out, cell_files + [out / "flavours.v"] + macro_files + simulated
                         + [out / "scan_shift_tb.sv"])
    simulation_time = time.time() - simulation_start
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != len(chains) or len(row[1]) != len(peeks)
                                  for row in rows):
        raise Fail("observed.txt has %d rows, not %d rows of %d and %d bits" % (
            len(rows), cycles, len(chains), len(peeks)))

    # One line a chain
    print("%-13s %-5s %9s %9s  %-8s %s" % ("chain", "clock", "expected", "seen", "peeks", "result"))
    failed = len(chains) - len(live)
    for chain in sorted(live, key=lambda chain: chain.index or 0):
        verdict, seen, notes = judge(chain, rows, sent[chain.column], cycles, args.extra, len(peeks))
        failed += verdict != "pass"
        print("%-13s %-5s %9d %9s  %d of %-3d %s" % (chain.name, "/".join(sorted(chain.clocks)), len(chain.flops),
                                                      seen, len(chain.peeks) - len(notes), len(chain.peeks), verdict))
        for note in notes:
            print("  " + note)
    for problem in problems:
        print("structure FAIL: %s" % problem)

    print("scan shift: %d chains, %d scan flops, %d cycles, simulation %.0f s, total %.0f s, log %s" % (
        len(chains), listed, cycles, simulation_time, time.time() - started, log))
    if failed or problems:
        print("scan shift FAIL: %d of %d chains, %d structure problems" % (failed, len(chains), len(problems)))
        return 1
    print("scan shift pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as error:
        print("scan shift FAIL: %s" % error)
        sys.exit(1)
