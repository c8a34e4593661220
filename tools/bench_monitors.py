#!/usr/bin/env python3
# ==========================================================================
# bench_monitors.py  Monitored bench runs with poppy verilate
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# --------------------------------------------------------------------------
# Coverage points and where they must be reached
# --------------------------------------------------------------------------
# Point, instances that print it, their number, the rule on the total over
# all runs ("every" instance, "any" one of them, or "none", reported only),
# and the instances that the rule covers. SRAM_EDGES is the number of clk
# edges that the clock monitor checked at a pin, and WRITES and RELEASES
# those that the slot rules checked, so a zero there means a monitor that
# never ran.
TILE  = r"dut\.u_tile_[0-7]"
LANE  = TILE + r"\.u_lane_[ab]"
QUEUE = LANE + r"\.u_miss_queue"
STORE = TILE + r"\.u_store_[ab]"
PIN   = TILE + r"\.(g_bank\[[0-3]\]\.u_node_ram\.u_macro\.clk|u_leaf_ram\.u_macro\.clk|u_store_[ab]\.u_macro\.[rw]clk)"

# Tile 0 is the instance of the tile's mutant draw, and its lane A queue
# holds the top's survivor 93 of release 1.4.
POINTS = [
    ("Q2",         QUEUE, 16, "every", None),
    ("Q2D",        QUEUE, 16, "every", None),
    ("Q2N",        QUEUE, 16, "every", r"dut\.u_tile_0\.u_lane_a\.u_miss_queue"),
    ("F1L",        TILE,  8,  "every", r"dut\.u_tile_0"),
    ("F1R",        TILE,  8,  "none",  None),
    ("SW",         STORE, 16, "every", None),
    ("WRITES",     LANE,  16, "every", None),
    ("RELEASES",   LANE,  16, "every", None),
    ("SRAM_EDGES", PIN,   72, "every", None),
]

MONITORS     = "tb/gbdt_monitors.sv"
PASS_LINE    = "BENCH PASS"
COUNT_LINE   = re.compile(r"^MONITOR (\S+) (\S+) (\d+)$")
CLOCK_FAULT  = re.compile(r"SRAM clock: (\S+)")
BAD_LINE     = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\$error")

# Simulator settings of the sign-off bench build
WARNINGS_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
DEFINES      = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
SEED         = "+verilator+seed+1"


class Fail(Exception):
    pass


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
def read_design(path):
    try:
        design = json.loads(path.read_text())
        return (design["files"], design["bench"]["files"], design["bench"]["top"],
                design["bench"]["plusargs"], design["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise Fail("cannot read %s (%s)" % (path, error))


def read_models(path):
    """Macro models and simulation models of the sign-off configuration."""
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Fail("cannot read %s (%s)" % (path, error))
    models = [name for macro in config.get("macro", []) for name in macro.get("model", [])]
    models += config.get("sim", {}).get("models", [])
    if not models:
        raise Fail("%s names no models" % path)
    return models


def source_list(args):
    design_files, bench_files, bench_top, plusargs, period = read_design(args.design)
    models = read_models(args.config)

    # The sign-off command writes its own tie cells, and the project's
    # models stand in for them here.
    paths = [ROOT / name for name in models + args.ties + design_files + bench_files]
    if args.monitors:
        paths.append(ROOT / MONITORS)

    for original, copy in args.replace:
        target = (ROOT / original).resolve()
        found = [index for index, path in enumerate(paths) if path.resolve() == target]
        if len(found) != 1:
            raise Fail("--replace: %s is %d times in the source list" % (original, len(found)))
        paths[found[0]] = pathlib.Path(copy).resolve()

    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Fail("missing sources: %s" % ", ".join(missing))

    if args.run:
        unknown = [entry for entry in args.run if entry not in plusargs]
        if unknown:
            raise Fail("runs not in %s: %s" % (args.design, ", ".join(unknown)))
        plusargs = [entry for entry in plusargs if entry in args.run]
    if not plusargs:
        raise Fail("no runs to do")
    return paths, bench_top, plusargs, period


# --------------------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------------------
def limits():
    resource.setrlimit(resource.RLIMIT_STACK, (1000000000, resource.RLIM_INFINITY))
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


def run(command, log, timeout):
    """Runs from the project root in a session of its own, so that a
    time-out ends every process that the command started. Returns the exit
    status, or None after a time-out, and the output."""
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True, preexec_fn=limits)
    except FileNotFoundError:
        raise Fail("%s not found" % command[0])
    try:
        output = process.communicate(timeout=timeout)[0]
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output = process.communicate()[0] or ""
        status = None
    log.write_text(output)
    return status, output


def build(args, out, paths, bench_top):
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    file_list = out / "files.f"
    file_list.write_text("".join("%s\n" % path for path in paths))
    # One thread a run, so that four runs at a time use four cores
    command = [args.poppy, "verilate", "--binary", "--timing", "--threads", "1", "-j", str(args.threads),
               "--timescale", "1ns/1ps", *WARNINGS_OFF, *DEFINES, "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", bench_top, "-Mdir", str(objects), "-o", "bench",
               "-f", str(file_list)]
    log = out / "build.log"
    status, output = run(command, log, args.build_timeout)
    if status is None:
        raise Fail("build ran past %d s, log %s" % (args.build_timeout, log))

    # A module read twice would let one model silently replace another
    errors = [line for line in output.splitlines() if line.startswith("%Error")]
    twice = [line for line in output.splitlines() if line.startswith("%Warning-MODDUP")]
    binary = objects / "bench"
    if status != 0 or errors or twice or not binary.is_file():
        for line in (errors + twice)[:10]:
            print("  " + line)
        raise Fail("build exit %s, %d errors, %d modules read twice, log %s" % (
            status, len(errors), len(twice), log))
    return binary


def run_name(entry):
    return re.sub(r"[^0-9A-Za-z_.=-]+", "_", entry.strip().lstrip("+")).replace("test=", "")


def simulate(args, out, binary, entry, period):
    command = [str(binary), SEED, *entry.split(), "+period_ns=%s" % period]
    started = time.time()
    status, output = run(command, out / "runs" / ("%s.log" % run_name(entry)), args.timeout)
    return status, output, time.time() - started


# --------------------------------------------------------------------------
# Logs
# --------------------------------------------------------------------------
def read_log(entry, status, output, timeout):
    """Problems of one run, its count lines and its SRAM clock faults."""
    problems = []
    counts = {}
    faults = []
    bench_lines = []
    for line in output.splitlines():
        match = COUNT_LINE.match(line.strip())
        if match:
            counts[(match.group(1), match.group(2))] = int(match.group(3))
            continue
        fault = CLOCK_FAULT.search(line)
        if fault:
            faults.append((fault.group(1), line.strip()))
        elif BAD_LINE.search(line):
            problems.append("printed %r" % line.strip()[:160])

        # The simulator's own report lines start with a dash
        if line.strip() and not line.startswith("- "):
            bench_lines.append(line.strip())

    if status is None:
        problems.append("ran past %d s" % timeout)
    elif status != 0:
        problems.append("exit status %d" % status)
    if not bench_lines or bench_lines[-1] != PASS_LINE:
        problems.append("ends with %r" % (bench_lines[-1][:160] if bench_lines else ""))
    return problems, counts, faults


def check_counts(counts):
    """Every point must be printed once for each of its instances."""
    problems = []
    for point, pattern, number, _, _ in POINTS:
        names = [name for (found, name) in counts if found == point]
        wrong = [name for name in names if not re.fullmatch(pattern, name)]
        if len(names) != number or wrong:
            problems.append("%s printed for %d instances, not %d%s" % (
                point, len(names), number, " (unexpected %s)" % ", ".join(wrong[:3]) if wrong else ""))
    known = set(point for point, _, _, _, _ in POINTS)
    for point in sorted(set(found for found, _ in counts) - known):
        problems.append("unknown point %s printed" % point)
    return problems


def totals_of(entries, results):
    totals = {}
    for entry in entries:
        for key, value in results[entry]["counts"].items():
            totals[key] = totals.get(key, 0) + value
    return totals


def count_table(entries, results, totals):
    """Coverage points, one row an instance and one column a run."""
    order = [point for point, _, _, _, _ in POINTS]
    keys = sorted((key for key in totals if key[0] != "SRAM_EDGES"),
                  key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key[1]))
    names = [run_name(entry) for entry in entries]
    widths = [max(6, len(name)) for name in names]
    point_width = max([5] + [len(point) for point, _ in keys])
    name_width = max([8] + [len(name) for _, name in keys])
    header = "%-*s  %-*s  %s  %8s" % (point_width, "point", name_width, "instance",
                                      "  ".join("%*s" % (width, name) for width, name in zip(widths, names)),
                                      "total")
    lines = [header, "-" * len(header)]
    for key in keys:
        values = [results[entry]["counts"].get(key) for entry in entries]
        lines.append("%-*s  %-*s  %s  %8d" % (
            point_width, key[0], name_width, key[1],
            "  ".join("%*s" % (width, "-" if value is None else value) for width, value in zip(widths, values)),
            totals[key]))
    return lines


def check_required(points, totals):
    problems = []
    for point, _, number, rule, where in points:
        if rule == "none":
            continue
        names = sorted(name for (found, name) in totals
                       if found == point and (where is None or re.fullmatch(where, name)))
        zero = [name for name in names if totals[(point, name)] == 0]
        if not names:
            problems.append("no %s counts" % point)
        elif rule == "every" and zero:
            problems.append("%s zero in %d of %d instances (%s)" % (point, len(zero), len(names), ", ".join(zero)))
        elif rule == "any" and len(zero) == len(names):
            problems.append("%s zero in every instance" % point)
    return problems


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def check(args, out, report):
    """Returns the problems, each in a few words, for the summary line."""
    started = time.time()
    paths, bench_top, entries, period = source_list(args)
    report.append("monitors %s, sources %s" % ("on" if args.monitors else "off", out / "files.f"))
    for original, copy in args.replace:
        report.append("replaced %s by %s" % (original, copy))

    binary = build(args, out, paths, bench_top)
    build_time = time.time() - started

    # Runs
    (out / "runs").mkdir(exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {entry: pool.submit(simulate, args, out, binary, entry, period) for entry in entries}
        for entry in entries:
            status, output, seconds = futures[entry].result()
            problems, counts, faults = read_log(entry, status, output, args.timeout)

            # A run that stopped early prints no counts, which says nothing more
            if args.monitors and not problems and not faults:
                problems += check_counts(counts)
            results[entry] = {"problems": problems, "counts": counts, "faults": faults, "seconds": seconds}

    report.append("build %.1f s, runs %.1f s with %d at a time, whole check %.1f s" % (
        build_time, time.time() - started - build_time, args.jobs, time.time() - started))
    report.append("")
    report.append("%-24s %8s  %s" % ("run", "seconds", "result"))
    for entry in entries:
        result = results[entry]
        details = ["SRAM clock monitor fired"] if result["faults"] else []
        details += result["problems"]
        report.append("%-24s %8.1f  %s" % (entry, result["seconds"], "; ".join(details) or "pass"))
    report.append("")

    problems = []
    failed = [entry for entry in entries if results[entry]["problems"] or results[entry]["faults"]]
    if failed:
        problems.append("%d of %d runs failed (%s)" % (len(failed), len(entries), ", ".join(failed)))

    # SRAM clock monitor
    faults = [(entry, pin, line) for entry in entries for pin, line in results[entry]["faults"]]
    if faults:
        report.append("SRAM clock monitor:")
        report += ["  %s: %s" % (entry, line) for entry, _, line in faults[:20]]
        report.append("")
        pins = sorted(set(pin for _, pin, _ in faults))
        problems.insert(0, "SRAM clock monitor fired at %s in %d runs" % (
            ", ".join(pins[:4]) + (" and %d more pins" % (len(pins) - 4) if len(pins) > 4 else ""),
            len(set(entry for entry, _, _ in faults))))
    if not args.monitors:
        return problems

    # Counts, from the runs that printed them
    counted = [entry for entry in entries if results[entry]["counts"]]
    if not counted:
        problems.append("no run printed its counts")
        return problems
    totals = totals_of(counted, results)
    edges = [totals[key] for key in totals if key[0] == "SRAM_EDGES"]
    report.append("SRAM clock monitor: %d pins, %s edges checked on each pin over all runs, %d faults" % (
        len(edges), "%d to %d" % (min(edges), max(edges)) if edges else "no", len(faults)))
    report.append("")
    lines = count_table(entries, results, totals)
    (out / "counts.txt").write_text("\n".join(lines) + "\n")
    report += lines
    report.append("")
    points = [(point, pattern, number, args.require.get(point, rule), where)
              for point, pattern, number, rule, where in POINTS]
    report.append("required: %s" % ", ".join("%s in %s instance%s" % (point, rule, "" if where is None else
                                                                     " of " + where.replace("\\", ""))
                                               for point, _, _, rule, where in points if rule != "none"))
    problems += check_required(points, totals)
    return problems


def replacement(text):
    original, _, copy = text.partition("=")
    if not original or not copy:
        raise argparse.ArgumentTypeError("expected ORIGINAL=COPY, got %r" % text)
    return original, copy


def requirement(text):
    point, _, rule = text.partition("=")
    if point not in [name for name, _, _, _, _ in POINTS] or rule not in ("every", "any", "none"):
        raise argparse.ArgumentTypeError("expected POINT=every|any|none with a known point, got %r" % text)
    return point, rule


def main():
    parser = argparse.ArgumentParser(description="Build the bench with the monitors bound into the design and "
                                                 "run every run of its list.")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/gbdt_scorer.json")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/gbdt_scorer.common.toml",
                        help="sign-off configuration that names the models")
    parser.add_argument("--ties", nargs="*", default=["macros/TIEHIx1_ASAP7_75t_R.sv", "macros/TIELOx1_ASAP7_75t_R.sv"])
    parser.add_argument("--replace", type=replacement, action="append", default=[], metavar="ORIGINAL=COPY",
                        help="compile COPY in place of the source ORIGINAL")
    parser.add_argument("--no-monitors", dest="monitors", action="store_false",
                        help="the plain sign-off bench, without counts")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="only this entry of the run list (repeatable)")
    parser.add_argument("--require", type=requirement, action="append", default=[], metavar="POINT=RULE",
                        help="replace a point's rule: every, any or none")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/bench_monitors")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--build-timeout", type=int, default=600, help="seconds for the build")
    args = parser.parse_args()
    args.require = dict(args.require)
    args.design = args.design.resolve()
    args.config = args.config.resolve()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "runs", ignore_errors=True)
    for name in ("counts.txt", "report.txt"):
        (out / name).unlink(missing_ok=True)

    report = []
    try:
        problems = check(args, out, report)
    except Fail as error:
        problems = [str(error)]

    label = "bench monitors" if args.monitors else "bench runs without monitors"
    report.append("%s FAIL: %s" % (label, "; ".join(problems)) if problems else "%s pass" % label)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:-1]))
    print("report %s" % (out / "report.txt"))
    print(report[-1])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
