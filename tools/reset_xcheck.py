#!/usr/bin/env python3
# ==========================================================================
# reset_xcheck.py  Four-state reset simulation with poppy
# ==========================================================================

import argparse
import json
import pathlib
import subprocess
import sys

PASS_LINE = "RESET XCHECK PASS"


def fail(text):
    print("reset check FAIL: %s" % text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset testbench on the RTL.")
    parser.add_argument("--design", default="designs/gbdt_scorer.json")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    parser.add_argument("--top", default="reset_xcheck_tb")
    parser.add_argument("--rtl-root", default=".",
                        help="folder that the design's file list is relative to")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    # File list
    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        sources = [pathlib.Path(args.rtl_root) / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the file list of %s (%s)" % (args.design, error))
    models = sorted(pathlib.Path(args.macros).glob("*.sv"))
    if not models:
        fail("no macro models in %s" % args.macros)
    files = sources + models + [pathlib.Path(args.bench)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing sources: %s" % ", ".join(missing))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("".join("%s\n" % path.resolve() for path in files))

    # Simulation
    command = [args.poppy, "sim", "-f", str(file_list), "--top", args.top, "--seed", str(args.seed)]
    log = out / "sim.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("simulator %s not found" % args.poppy)
    except subprocess.TimeoutExpired:
        fail("simulation ran past %d s" % args.timeout)
    log.write_text(result.stdout)

    passed = [line for line in result.stdout.splitlines() if line.startswith(PASS_LINE)]
    if result.returncode != 0 or len(passed) != 1:
        for line in result.stdout.splitlines()[-25:]:
            print("  " + line)
        fail("simulator exit %d, %d pass lines, log %s" % (result.returncode, len(passed), log))
    print("reset check pass: %s" % passed[0][len(PASS_LINE) + 2:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
