#!/usr/bin/env python3
# ==========================================================================
# eqcheck_job.py  Writes an equivalence job for a block's netlist
# ==========================================================================
"""Copy a netlist into an equivalence folder without the scan outputs, and
write the job that proves it against the RTL reference with scan off."""

import argparse
import pathlib
import re
import shutil


def strip_ports(text, ports):
    """Turn the named output ports of the top module into plain wires."""
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda m: m.group(1) + ",".join(
                          p for p in m.group(2).split(",")
                          if p.strip() != port) + ");",
                      text, count=1, flags=re.S)
        text, found = re.subn(r"^(\s*)output\s+%s\s*;" % re.escape(port),
                              r"\1wire %s;" % port, text, count=1, flags=re.M)
        if not found:
            raise SystemExit("eqcheck_job: no output port %s in the netlist" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1200)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(netlist, args.remove_port))

    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(pathlib.Path(args.stages).resolve(), stages)

    constants = ", ".join("%s: %s" % tuple(c.split("=")) for c in args.constant)
    libs = ", ".join("'%s'" % lib for lib in args.lib)
    clocks = ", ".join("'%s'" % clock for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: %s" % args.top,
        "verilog_design2_top: %s" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % clocks,
        "constants: {%s}" % constants,
        "ignored_cells: [TAPCELL_ASAP7_75t_R]",
        "hints: ['in/stages']",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
