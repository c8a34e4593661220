#!/usr/bin/env python3
# ==========================================================================
# trees_bench.py  Tree count testbench run in poppy, four states
# ==========================================================================

import argparse
import pathlib
import re
import sys
import time

import bench_monitors as monitors

ROOT = monitors.ROOT
BENCH = "tb/gbdt_trees_tb.sv"
TOP = "gbdt_trees_tb"
PASS_LINE = "BENCH PASS"
COUNTS = range(12, 16)

# Lines of the log that the report repeats
SUMMARY = re.compile(r"^(TREES |hot places |\d+-tree model |document interval |scores: |check |\d+ documents |BENCH )")


def source_list(args):
    """The scorer's sources and models as the sign-off bench build takes
    them, with the tree count bench in place of the sign-off bench."""
    design_files, _, _, _, period = monitors.read_design(args.design)
    models = monitors.read_models(args.config)
    paths = [ROOT / name for name in models + args.ties + design_files + [BENCH]]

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


def check(args, out, report):
    paths, period = source_list(args)
    file_list = out / "files.f"
    file_list.write_text("".join("%s\n" % path for path in paths))
    report.append("TREES %d, four states, clk %s ns, sources %s" % (args.trees, period, file_list))
    for original, copy in args.replace:
        report.append("replaced %s by %s" % (original, copy))

    # One simulation thread and one build thread still keep about two cores busy
    command = [args.poppy, "sim", "--timescale", "1ns/1ps", *monitors.DEFINES, "--threads", "1",
               "--build-threads", "1", "-f", str(file_list), "--top", TOP, "-G", "TREES=%d" % args.trees,
               "--seed", str(args.seed), "+period_ns=%s" % period]
    log = out / "sim.log"
    started = time.time()
    status, output = monitors.run(command, log, args.timeout)
    report.append("run %.1f s, exit %s, log %s" % (time.time() - started, status, log))
    report.append("")

    lines = output.splitlines()
    report.extend("  " + line for line in lines if SUMMARY.match(line))
    # The bench's own errors go ahead of the simulator's assertion lines,
    # which can run to many thousands
    errors = [line for line in lines if line.startswith("ERROR")]
    bench_errors = [line for line in errors if line.startswith("ERROR at ")]
    shown = bench_errors + [line for line in errors if not line.startswith("ERROR at ")]
    report.extend("  " + line for line in shown[:args.show])
    report.append("")

    if status is None:
        return ["ran past %d s" % args.timeout]

    # A count that does not reach the bench would run the 12-tree cases
    built = [line for line in lines if line.startswith("TREES %d, " % args.trees)]
    if len(built) != 1:
        return ["the log does not show a bench built with TREES %d" % args.trees]

    passed = sum(1 for line in lines if line.strip() == PASS_LINE)
    if status != 0 or passed != 1 or errors:
        return ["exit %s, %d pass lines, %d error lines" % (status, passed, len(errors))]
    return []


def replacement(text):
    original, _, copy = text.partition("=")
    if not original or not copy:
        raise argparse.ArgumentTypeError("expected ORIGINAL=COPY, got %r" % text)
    return original, copy


def main():
    parser = argparse.ArgumentParser(description="Run the tree count testbench on the scorer's RTL in four "
                                                 "states.")
    parser.add_argument("--trees", type=int, choices=COUNTS, default=12, help="the scorer's TREES")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/gbdt_scorer.json")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/gbdt_scorer.common.toml",
                        help="sign-off configuration that names the models")
    parser.add_argument("--ties", nargs="*", default=["macros/TIEHIx1_ASAP7_75t_R.sv", "macros/TIELOx1_ASAP7_75t_R.sv"])
    parser.add_argument("--replace", type=replacement, action="append", default=[], metavar="ORIGINAL=COPY",
                        help="compile COPY in place of the source ORIGINAL")
    parser.add_argument("--out", type=pathlib.Path, help="default build/checks/trees/TREES")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--show", type=int, default=24, help="error lines repeated in the report")
    args = parser.parse_args()
    args.design = args.design.resolve()
    args.config = args.config.resolve()

    out = (args.out or ROOT / "build/checks/trees" / str(args.trees)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "sim.log"):
        (out / name).unlink(missing_ok=True)

    report = []
    try:
        problems = check(args, out, report)
    except monitors.Fail as error:
        problems = [str(error)]

    label = "trees bench at %d trees" % args.trees
    report.append("%s FAIL: %s" % (label, "; ".join(problems)) if problems else "%s pass" % label)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:-1]))
    print("report %s" % (out / "report.txt"))
    print(report[-1])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
