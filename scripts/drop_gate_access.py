#!/usr/bin/env python3
# ==========================================================================
# drop_gate_access.py  Copy of an SRAM wrapper that loses one access
# ==========================================================================
# A bad input for the monitored bench. The copy keeps the module's name, so
# it compiles in place of the original.

import argparse
import pathlib
import re
import sys

# --------------------------------------------------------------------------
# Wrappers
# --------------------------------------------------------------------------
# Gate instance, its enable, the read condition and the word address of
# each wrapper that the script can edit
WRAPPERS = {
    "gbdt_feature_store": {
        "gate":    "u_read_gate",
        "enable":  "read_enable",
        "read":    "read_enable",
        "address": "read_address",
        "write":   "write_enable & ~scan_en & (write_address == {word})",
    },
    "gbdt_leaf_ram": {
        "gate":    "u_clock_gate",
        "enable":  "chip_enable",
        "read":    "chip_enable & ~write_enable",
        "address": "address",
        "write":   None,
    },
}

FAULT_TEXT = """\
  // ------------------------------------------------------------------------
  // Lost access
  // ------------------------------------------------------------------------
  // Fault copy: the gate stays shut for one read of {instance},
  // the first {what},
  // once {after_reads} reads and {after_ns} ns have passed. The macro's
  // own access input stays high.
  localparam string DROP_INSTANCE = ".{instance}";

  bit         drop_here = 1'b0;
  bit         drop_armed = 1'b0;
  bit         drop_done = 1'b0;
  bit         drop_seen = 1'b0;
  int         drop_reads = 0;
  logic [{width}:0] drop_last;
  bit         drop_written = 1'b0;
  logic       drop_read;
  logic       drop_access;

  // A block that declares a variable is a scope of its own in %m, so the
  // path is taken into a module variable.
  string      drop_path;

  initial begin
    drop_path = $sformatf("%m");
    if (drop_path.len() >= DROP_INSTANCE.len())
      drop_here = (drop_path.substr(drop_path.len() - DROP_INSTANCE.len(), drop_path.len() - 1) == DROP_INSTANCE);
  end

  assign drop_read = ({read}) & ~scan_en;
  assign drop_access = drop_here & drop_armed & ~drop_done & drop_read{same_word};

  always @(posedge clk) begin
    if (drop_read === 1'b1) begin
      if (drop_access === 1'b1) begin
        drop_done <= 1'b1;
        $display("DROPPED %m read of word %0d at %0.3f ns", {address}, $realtime);
      end
      drop_reads <= drop_reads + 1;
      drop_seen <= 1'b1;
      drop_last <= {address};
      drop_written <= {write_new};
    end
    else if ({write_last}) begin
      drop_written <= 1'b1;
    end
    if (drop_reads >= {after_reads} && $realtime >= {after_ns}) drop_armed <= 1'b1;
  end

"""


def fail(text):
    print("drop_gate_access FAIL: %s" % text)
    sys.exit(1)


def address_width(text, name):
    match = re.search(r"^\s*input\s+logic\s+\[(\d+):0\]\s+%s\s*,?\s*$" % re.escape(name), text, re.M)
    if not match:
        fail("no input %s with a width" % name)
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an SRAM wrapper whose gate stays shut for one "
                                                 "read of one instance.")
    parser.add_argument("--source", required=True, type=pathlib.Path,
                        help="rtl/common/gbdt_feature_store.sv or rtl/common/gbdt_leaf_ram.sv")
    parser.add_argument("--instance", required=True, help="path below the top, such as u_tile_0.u_store_a")
    parser.add_argument("--after-reads", type=int, default=0, help="reads of the instance before the drop")
    parser.add_argument("--after-ns", type=float, default=0.0, help="time before the drop")
    parser.add_argument("--same-word", action="store_true",
                        help="drop only a read of the word of the port's previous read")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        text = args.source.read_text()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.source, error))
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1 or modules[0] not in WRAPPERS:
        fail("%s holds modules %s, not one of %s" % (args.source, modules, ", ".join(WRAPPERS)))
    module = modules[0]
    wrapper = WRAPPERS[module]

    # Gate enable
    gate = re.compile(r"(gbdt_sram_clock_gate\s+%s\s*\()(.*?)(\);)" % wrapper["gate"], re.S)
    found = gate.findall(text)
    if len(found) != 1:
        fail("%d gates %s in %s" % (len(found), wrapper["gate"], args.source))
    pins, count = re.subn(r"\.enable(\s*)\(\s*%s\s*\)" % re.escape(wrapper["enable"]),
                          r".enable\1(%s & ~drop_access)" % wrapper["enable"], found[0][1])
    if count != 1:
        fail("gate %s has %d enables of %s" % (wrapper["gate"], count, wrapper["enable"]))

    if args.same_word and not wrapper["write"]:
        fail("%s has no write port to follow for --same-word" % module)

    fault = FAULT_TEXT.format(
        instance=args.instance, after_reads=args.after_reads,
        after_ns="%.3f" % args.after_ns, read=wrapper["read"], address=wrapper["address"],
        width=address_width(text, wrapper["address"]),
        what="read of the word it read last, unwritten since" if args.same_word else "read",
        same_word=(" & drop_seen & (%s == drop_last) & ~drop_written & ~(%s)"
                   % (wrapper["address"], wrapper["write"].format(word="drop_last")) if args.same_word else ""),
        write_new=wrapper["write"].format(word=wrapper["address"]) if wrapper["write"] else "1'b0",
        write_last=wrapper["write"].format(word="drop_last") if wrapper["write"] else "1'b0")

    # The fault logic goes ahead of the gate, whose enable reads it
    start = gate.search(text).start()
    line_start = text.rfind("\n\n", 0, start) + 2
    copy = text[:line_start] + fault + text[line_start:start] + gate.sub(
        lambda match: match.group(1) + pins + match.group(3), text[start:], count=1)

    # Edit applied
    edited = gate.findall(copy)
    if (re.findall(r"^module\s+(\w+)", copy, re.M) != [module] or len(edited) != 1
            or not re.search(r"\.enable\s*\(%s & ~drop_access\)" % re.escape(wrapper["enable"]), edited[0][1])
            or copy.count("assign drop_access") != 1):
        fail("the edit did not apply to %s" % args.source)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(copy)
    print("drop_gate_access: %s of %s in %s shut for one read of %s%s after %d reads and %.3f ns" % (
        wrapper["gate"], module, args.out, args.instance, " of the previous word" if args.same_word else "",
        args.after_reads, args.after_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
