#!/usr/bin/env python3
# ==========================================================================
# sram_clocks.py  SRAM clock edges against accesses with poppy
# ==========================================================================

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlist import ReadError, read_verilog  # noqa: E402
from scan_shift import CELL_DIR, CELL_FILES, CELL_SUFFIX, Fail, read_cell_ports, reference, wrappers  # noqa: E402

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# Macro instance below the tile, its model, and each clock pin with the
# access input that the model samples on it
MACROS = [
    ("g_bank[0].u_node_ram.u_macro", "fakeram7_256x32",   [("clk", "ce_in")]),
    ("g_bank[1].u_node_ram.u_macro", "fakeram7_256x32",   [("clk", "ce_in")]),
    ("g_bank[2].u_node_ram.u_macro", "fakeram7_256x32",   [("clk", "ce_in")]),
    ("g_bank[3].u_node_ram.u_macro", "fakeram7_256x32",   [("clk", "ce_in")]),
    ("u_leaf_ram.u_macro",           "fakeram_256x64",    [("clk", "ce_in")]),
    ("u_store_a.u_macro",            "fakeregfile_64x64", [("rclk", "ren_in"), ("wclk", "wen_in")]),
    ("u_store_b.u_macro",            "fakeregfile_64x64", [("rclk", "ren_in"), ("wclk", "wen_in")]),
]

LOGGER       = "sram_clock_logger"
LINE_TAG     = "SRAM_CLOCK"
PASS_LINE    = "BENCH PASS"
FIGURE       = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) ([0-9.eE+-]+)$")

# The bench prints its figures to 0.1 ns, so each window end is moved to
# the clk edge within half of that.
FIGURE_STEP  = 0.1

WARNINGS_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "-Wno-MULTITOP"]


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
def read_file_list(path):
    try:
        return json.loads(path.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Fail("cannot read the file list of %s (%s)" % (path, error))


def top_sources(args):
    """The scorer's files, without the tile's own modules in netlist mode.
    Packages stay, because the top imports them too."""
    paths = [args.rtl_root / name for name in read_file_list(args.design)]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Fail("missing sources: %s" % ", ".join(missing))
    if args.rtl:
        return paths
    tile_paths = set(args.rtl_root / name for name in read_file_list(args.tile_design))
    kept = [path for path in paths if path not in tile_paths
            or re.search(r"^\s*package\b", path.read_text(), re.M)]

    # A tile file stays too where the top's own files instantiate one of its
    # modules, as they do the clock gate wrapper
    changed = True
    while changed:
        changed = False
        text = "".join(path.read_text() for path in kept)
        for path in paths:
            if path in kept or path.name == "gbdt_tile.sv":
                continue
            defined = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
            if any(re.search(r"^\s*%s\s*(#|\w+\s*\()" % name, text, re.M) for name in defined):
                kept.append(path)
                changed = True
    return kept


def normalized(name):
    return re.sub(r"[^0-9A-Za-z]", "", name)


def netlist_macros(args):
    """Instance name of every macro in the tile netlist. A flattened
    netlist may keep the RTL path in an escaped name or spell it with
    underscores, so names are compared on letters and digits alone."""
    try:
        modules = read_verilog(args.tile_netlist)
    except ReadError as error:
        raise Fail(str(error))
    if args.tile_module not in modules:
        raise Fail("%s holds no module %s" % (args.tile_netlist, args.tile_module))
    tile = modules[args.tile_module]

    names = {}
    problems = []
    for path, master, pins in MACROS:
        found = [instance for instance in tile.instances
                 if instance["master"] == master and normalized(instance["name"]) == normalized(path)]
        if len(found) != 1:
            problems.append("%d instances of %s match %s" % (len(found), master, path))
            continue
        for clock, access in pins:
            for pin in (clock, access):
                if not found[0]["pins"].get(pin):
                    problems.append("%s has no connection on %s" % (found[0]["name"], pin))
        names[path] = found[0]["name"]
    if problems:
        raise Fail("missing pins in %s: %s" % (args.tile_netlist, "; ".join(problems)))
    return modules, names


def cell_sources(args, modules, out):
    """Kit models and the wrappers of the other threshold flavours."""
    cell_files = sorted(args.cells.glob(CELL_FILES))
    cells = read_cell_ports(cell_files)
    masters = set(instance["master"] for module in modules.values() for instance in module.instances)
    flavours = set(master for master in masters if CELL_SUFFIX.search(master) and master not in cells)
    (out / "flavours.v").write_text(wrappers(flavours, cells))
    return cell_files + [out / "flavours.v"]


# --------------------------------------------------------------------------
# Logger
# --------------------------------------------------------------------------
LOGGER_TEXT = """\
`timescale 1ns/1ps

module {logger};

  int      first_half [{count}];
  int      second_half [{count}];
  logic    sampled [{count}];
  realtime rise_time;
  bit      armed;
  bit      risen;

  // Edges while clk is high count for the cycle, any other edge is late
{edge_blocks}

  always @(posedge {clock}) begin
    rise_time = $realtime;
    risen = 1'b1;
  end

  // The access inputs change only after rising edges, so their value at
  // the falling edge is the one sampled at the next rising edge.
  always @(negedge {clock}) begin
    string access;
    string early;
    string late;
    if (armed && risen) begin
      access = "";
      early = "";
      late = "";
      for (int k = 0; k < {count}; k++) begin
        access = {{access, $sformatf("%b", sampled[k])}};
        early  = {{early, $sformatf("%0d", first_half[k] > 9 ? 9 : first_half[k])}};
        late   = {{late, $sformatf("%0d", second_half[k] > 9 ? 9 : second_half[k])}};
      end
      $display("{tag} %0.3f %s %s %s", rise_time, access, early, late);
    end
{samples}
    for (int k = 0; k < {count}; k++) begin
      first_half[k] = 0;
      second_half[k] = 0;
    end
    armed = 1'b1;
    risen = 1'b0;
  end

endmodule
"""

EDGE_BLOCK = """\
  always @(posedge {pin}) begin
    if ({clock}) first_half[{index}]++;
    else second_half[{index}]++;
  end
"""


def pin_list(args, names):
    """Label, clock pin path and access pin path of every pin."""
    tile = "%s.%s" % (args.bench_top, args.tile_instance)
    pins = []
    for path, _, clocks in MACROS:
        for clock, access in clocks:
            if args.rtl:
                pins.append(("%s %s" % (path, clock), "%s.%s.%s" % (tile, path, clock),
                             "%s.%s.%s" % (tile, path, access)))
            else:
                macro = reference(tile, names[path])
                pins.append(("%s %s" % (path, clock), "%s.%s" % (macro, clock), "%s.%s" % (macro, access)))
    return tile + ".clk", pins


def logger_text(clock, pins):
    return LOGGER_TEXT.format(
        logger=LOGGER,
        count=len(pins),
        clock=clock,
        tag=LINE_TAG,
        edge_blocks="\n".join(EDGE_BLOCK.format(pin=pin, clock=clock, index=index)
                              for index, (_, pin, _) in enumerate(pins)),
        samples="\n".join("    sampled[%d] = %s;" % (index, access) for index, (_, _, access) in enumerate(pins)))


# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------
def run(command, log, timeout, what):
    """Runs a command from the repository root in a session of its own, so
    that a time-out ends every process it started."""
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except FileNotFoundError:
        raise Fail("%s not found" % command[0])
    try:
        output = process.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        log.write_text(process.communicate()[0] or "")
        raise Fail("%s ran past %d s, log %s" % (what, timeout, log))
    log.write_text(output)
    return process.returncode, output


def duplicate_modules(output):
    """Modules named by the simulator's MODDUP warnings, read from the
    source line that each warning points at."""
    names = set()
    for match in re.finditer(r"^%Warning-MODDUP: ([^:\n]+):(\d+):", output, re.M):
        try:
            line = pathlib.Path(match.group(1)).read_text(errors="replace").splitlines()[int(match.group(2)) - 1]
        except (OSError, IndexError):
            line = ""
        found = re.search(r"\bmodule\s+(\w+)", line)
        names.add(found.group(1) if found else "%s:%s" % (match.group(1), match.group(2)))
    return names


def build(args, out, library, sources, own_models):
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    file_list = out / "files.f"
    file_list.write_text("".join("-v %s\n" % path.resolve() for path in library)
                         + "".join("%s\n" % path.resolve() for path in sources))
    # The tile netlist is the hardened cell, which takes no tree count
    defines = [] if args.rtl else ["-DGBDT_TILE_CELL"]
    command = [args.poppy, "verilate", "--binary", "--timing", "-j", str(args.threads),
               "--timescale", "1ns/1ps", *WARNINGS_OFF, *defines, "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", str(objects.resolve()), "-o", "vsim", "-f", str(file_list.resolve())]
    log = out / "build.log"
    status, output = run(command, log, args.timeout, "build")
    errors = [line for line in output.splitlines() if line.startswith("%Error")]
    unexpected = duplicate_modules(output) - own_models
    binary = objects / "vsim"
    if status != 0 or errors or unexpected or not binary.is_file():
        for line in errors[:20]:
            print("  " + line)
        raise Fail("build exit %d, %d errors, modules declared twice: %s, log %s" % (
            status, len(errors), ", ".join(sorted(unexpected)) or "none", log))
    return binary


def simulate(args, out, binary):
    command = [str(binary.resolve()), "+test=workload", "+period_ns=%s" % args.period,
               "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    return run(command, out / "sim.log", args.timeout, "simulation")


# --------------------------------------------------------------------------
# Counts
# --------------------------------------------------------------------------
LINE = re.compile(r"^%s (\d+\.\d+) ([01]+) (\d+) (\d+)$" % LINE_TAG)


def read_output(output, count):
    cycles = []
    figures = {}
    passed = 0
    for line in output.splitlines():
        if line.startswith(LINE_TAG):
            match = LINE.match(line)
            if not match or not all(len(match.group(k)) == count for k in (2, 3, 4)):
                raise Fail("cannot read the logger line %r" % line)
            cycles.append((float(match.group(1)), match.group(2), match.group(3), match.group(4)))
            continue
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        passed += line.strip() == PASS_LINE
    return cycles, figures, passed


class Tally:
    def __init__(self, label):
        self.label = label
        self.cycles = 0
        self.access = 0
        self.edges = 0
        self.stray = 0
        self.missed = 0
        self.extra = 0
        self.disagree = 0
        self.first = None

    def add(self, rise, access, early, late):
        self.cycles += 1
        self.access += access
        self.edges += early + late
        wrong = False
        if early and not access:
            self.stray += 1
            wrong = True
        if access and not early:
            self.missed += 1
            wrong = True
        if early > 1 or late:
            self.extra += 1
            wrong = True
        if wrong:
            self.disagree += 1
            if self.first is None:
                self.first = rise

    def duty(self):
        return 100.0 * self.access / self.cycles if self.cycles else 0.0

    def passed(self):
        return self.cycles > 0 and self.edges == self.access and self.disagree == 0


def tally(cycles, labels):
    tallies = [Tally(label) for label in labels]
    for rise, access, early, late in cycles:
        for index, pin in enumerate(tallies):
            pin.add(rise, access[index] == "1", int(early[index]), int(late[index]))
    return tallies


def table(title, tallies):
    width = max(len(pin.label) for pin in tallies)
    header = "%-*s %8s %8s %7s %8s %11s %11s %11s %9s  %s" % (
        width, "pin", "cycles", "access", "duty %", "edges", "stray edge", "missed edge", "extra edge",
        "disagree", "result")
    lines = [title, header, "-" * len(header)]
    for pin in tallies:
        result = "pass" if pin.passed() else "FAIL"
        if pin.first is not None:
            result += " (first at %.3f ns)" % pin.first
        lines.append("%-*s %8d %8d %7.2f %8d %11d %11d %11d %9d  %s" % (
            width, pin.label, pin.cycles, pin.access, pin.duty(), pin.edges, pin.stray, pin.missed,
            pin.extra, pin.disagree, result))
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def check(args, out, report):
    started = time.time()

    # Sources. The simulator keeps the first of two modules of one name, so
    # the project's models are read ahead of the kit's and replace them.
    library = sorted(args.macros.glob("*.sv"))
    if not library:
        raise Fail("no models in %s" % args.macros)
    own_models = set(re.findall(r"^module\s+(\w+)", "".join(path.read_text() for path in library), re.M))
    sources = top_sources(args)
    if args.rtl:
        names = {}
        report.append("mode: RTL from %s" % args.rtl_root)
    else:
        modules, names = netlist_macros(args)
        library += cell_sources(args, modules, out)
        sources.append(args.tile_netlist)
        report.append("mode: netlist %s" % args.tile_netlist)
    clock, pins = pin_list(args, names)
    (out / "logger.sv").write_text(logger_text(clock, pins))
    sources += [args.bench, out / "logger.sv"]

    # Build and run
    binary = build(args, out, library, sources, own_models)
    build_time = time.time() - started
    run_start = time.time()
    status, output = simulate(args, out, binary)
    run_time = time.time() - run_start
    report.append("build %.0f s, run %.0f s, log %s" % (build_time, run_time, out / "sim.log"))

    problems = []
    cycles, figures, passed = read_output(output, len(pins))
    if status != 0 or passed != 1:
        problems.append("simulation exit %d with %d %s lines" % (status, passed, PASS_LINE))
    if not cycles:
        raise Fail("the logger printed no cycle")
    labels = [label for label, _, _ in pins]

    # Window of the workload figures
    window = []
    if "workload_start_ns" in figures and "workload_end_ns" in figures:
        start = figures["workload_start_ns"] - FIGURE_STEP / 2
        end = figures["workload_end_ns"] - FIGURE_STEP / 2
        window = [cycle for cycle in cycles if start <= cycle[0] < end]
        report.append("window: FIGURE workload_start_ns %.1f to workload_end_ns %.1f, %d cycles, "
                      "rising edges %.3f to %.3f ns" % (
                          figures["workload_start_ns"], figures["workload_end_ns"], len(window),
                          window[0][0] if window else 0, window[-1][0] if window else 0))
    else:
        problems.append("the run printed no workload window")
    if figures and not window:
        problems.append("no logged cycle lies in the workload window")

    # Tables
    window_tallies = tally(window, labels)
    run_tallies = tally(cycles, labels)
    report.append("")
    report += table("Workload window", window_tallies)
    report.append("")
    report += table("Whole run, %.3f to %.3f ns" % (cycles[0][0], cycles[-1][0]), run_tallies)
    report.append("")

    for name, tallies in (("the window", window_tallies), ("the whole run", run_tallies)):
        failed = [pin for pin in tallies if not pin.passed()]
        if tallies[0].cycles and failed:
            problems.append("%d of %d pins disagree in %s" % (len(failed), len(pins), name))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Count the SRAM clock edges of one tile against its "
                                                 "accesses over the workload run.")
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=pathlib.Path("build/gbdt_tile/final.v"))
    parser.add_argument("--tile-module", default="gbdt_tile")
    parser.add_argument("--rtl", action="store_true", help="simulate the tile's RTL instead of its netlist")
    parser.add_argument("--rtl-root", type=pathlib.Path, default=ROOT,
                        help="folder that the file lists are relative to")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/gbdt_scorer.json")
    parser.add_argument("--tile-design", type=pathlib.Path, default=ROOT / "designs/gbdt_tile.json")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tb/gbdt_tb.sv")
    parser.add_argument("--bench-top", default="gbdt_tb")
    parser.add_argument("--tile-instance", default="dut.u_tile_0", help="tile path below the bench top")
    parser.add_argument("--macros", type=pathlib.Path, default=ROOT / "macros",
                        help="folder of the SRAM, clock gate and tie models")
    parser.add_argument("--cells", type=pathlib.Path, default=pathlib.Path(CELL_DIR),
                        help="folder of the kit's cell models")
    parser.add_argument("--period", default="0.943", help="clk period in ns")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/sram_clocks"))
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    args = parser.parse_args()
    for name in ("tile_netlist", "rtl_root", "design", "tile_design", "bench", "macros", "cells"):
        setattr(args, name, getattr(args, name).resolve())

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        problems = check(args, out, report)
    except Fail as error:
        problems = [str(error)]

    if problems:
        report += ["sram clocks FAIL: %s" % problem for problem in problems]
    else:
        report.append("sram clocks pass")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print("report %s" % (out / "report.txt"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
