#!/usr/bin/env python3
# ==========================================================================
# fabric_bench.py  Fabric port bench runs with poppy
# ==========================================================================

import argparse
import concurrent.futures
import pathlib
import shutil
import sys
import time

import bench_monitors as monitors

ROOT = monitors.ROOT
BENCH = "tb/gbdt_fabric_tb.sv"
TOP = "gbdt_fabric_tb"


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
def source_list(args):
    """The scorer's sources and models as the sign-off bench build takes
    them, with the fabric bench in place of the sign-off bench."""
    design_files, _, _, _, period = monitors.read_design(args.design)
    models = monitors.read_models(args.config)
    paths = [ROOT / name for name in models + args.ties + design_files]
    paths += [pathlib.Path(name).resolve() for name in args.extra]
    paths.append(ROOT / BENCH)

    for original, copy in args.replace:
        target = (ROOT / original).resolve()
        found = [index for index, path in enumerate(paths) if path.resolve() == target]
        if len(found) != 1:
            raise monitors.Fail("--replace: %s is %d times in the source list" % (original, len(found)))
        paths[found[0]] = pathlib.Path(copy).resolve()

    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise monitors.Fail("missing sources: %s" % ", ".join(missing))
    return paths, period


# --------------------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------------------
# poppy verilate builds as the sign-off command does, in two states. poppy
# sim compiles at each run and keeps four states, so a port that goes
# unknown fails there. It keeps about two cores busy with one thread and
# one build thread, so give it half the jobs of a verilate build.
def simulate_four_state(args, out, file_list, entry, period):
    command = [args.poppy, "sim", "--timescale", "1ns/1ps", *monitors.DEFINES, "--threads", "1",
               "--build-threads", "1", "-f", str(file_list), "--top", TOP, *entry.split(),
               "+period_ns=%s" % period]
    started = time.time()
    status, output = monitors.run(command, out / "runs" / ("%s.log" % monitors.run_name(entry)), args.timeout)
    return status, output, time.time() - started


def check(args, out, report):
    started = time.time()
    paths, period = source_list(args)
    report.append("%s, sources %s" % ("four states" if args.four_state else "two states", out / "files.f"))
    for original, copy in args.replace:
        report.append("replaced %s by %s" % (original, copy))
    for name in args.extra:
        report.append("added %s" % name)
    if args.plusarg:
        report.append("every run with %s" % " ".join(args.plusarg))

    if args.four_state:
        file_list = out / "files.f"
        file_list.write_text("".join("%s\n" % path for path in paths))
        runner, target = simulate_four_state, file_list
    else:
        runner, target = monitors.simulate, monitors.build(args, out, paths, TOP)
    build_time = time.time() - started

    entries = [" ".join(["+test=%s" % name] + args.plusarg) for name in args.run]
    (out / "runs").mkdir(exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {entry: pool.submit(runner, args, out, target, entry, period) for entry in entries}
        for name, entry in zip(args.run, entries):
            status, output, seconds = futures[entry].result()
            problems, _, _ = monitors.read_log(entry, status, output, args.timeout)

            # The bench's first error says more than its closing lines
            errors = [line.strip() for line in output.splitlines() if line.startswith("ERROR")]
            if errors:
                problems = ["%d error%s, first %r" % (len(errors), "" if len(errors) == 1 else "s", errors[0][:150])]
            results[name] = (problems, seconds)

    if args.four_state:
        report.append("runs %.1f s with %d at a time, each compiled at its start" % (time.time() - started, args.jobs))
    else:
        report.append("build %.1f s, runs %.1f s with %d at a time, whole check %.1f s" % (
            build_time, time.time() - started - build_time, args.jobs, time.time() - started))
    report.append("")
    report.append("%-12s %8s  %s" % ("run", "seconds", "result"))
    for name in args.run:
        problems, seconds = results[name]
        report.append("%-12s %8.1f  %s" % (name, seconds, "; ".join(problems) or "pass"))
    report.append("")

    failed = [name for name in args.run if results[name][0]]
    return ["%d of %d runs failed (%s)" % (len(failed), len(args.run), ", ".join(failed))] if failed else []


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def replacement(text):
    original, _, copy = text.partition("=")
    if not original or not copy:
        raise argparse.ArgumentTypeError("expected ORIGINAL=COPY, got %r" % text)
    return original, copy


def main():
    parser = argparse.ArgumentParser(description="Build the fabric port bench on the scorer's RTL and run "
                                                 "each named run.")
    parser.add_argument("--run", action="append", required=True, metavar="NAME", help="a run of the bench (repeatable)")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg given to every run (repeatable)")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/gbdt_scorer.json")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/gbdt_scorer.common.toml",
                        help="sign-off configuration that names the models")
    parser.add_argument("--ties", nargs="*", default=["macros/TIEHIx1_ASAP7_75t_R.sv", "macros/TIELOx1_ASAP7_75t_R.sv"])
    parser.add_argument("--replace", type=replacement, action="append", default=[], metavar="ORIGINAL=COPY",
                        help="compile COPY in place of the source ORIGINAL")
    parser.add_argument("--extra", action="append", default=[], metavar="FILE", help="one more source")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/fabric")
    parser.add_argument("--four-state", action="store_true", help="poppy sim in four states, not a verilate build")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--build-timeout", type=int, default=600, help="seconds for the build")
    args = parser.parse_args()
    args.design = args.design.resolve()
    args.config = args.config.resolve()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "runs", ignore_errors=True)
    (out / "report.txt").unlink(missing_ok=True)

    report = []
    try:
        problems = check(args, out, report)
    except monitors.Fail as error:
        problems = [str(error)]

    report.append("fabric bench FAIL: %s" % "; ".join(problems) if problems else "fabric bench pass")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:-1]))
    print("report %s" % (out / "report.txt"))
    print(report[-1])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
