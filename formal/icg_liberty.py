#!/usr/bin/env python3
# ==========================================================================
# icg_liberty.py  Clock gate latch models from the Liberty statetable
# ==========================================================================
# Each cell becomes a latch module liberty_<cell> for the proofs and a pair
# of functions (next internal state, output) in package icg_liberty for the
# event-order check. Every Liberty file given must hold the same function
# for the cell, and every input combination must match exactly one row.

import argparse
import gzip
import itertools
import re
import sys


def fail(message):
    sys.exit("icg_liberty: " + message)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced group at offset %d" % start)


def cell_function(text, cell, path):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        fail("cell %s not in %s" % (cell, path))
    body = group_body(text, match.start())

    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", body)
    if not kind:
        fail("%s in %s has no clock_gating_integrated_cell" % (cell, path))

    # statetable ("inputs", "internal") { table : "rows"; }
    table = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"([^\"]+)\"\s*\)\s*\{\s*\\?\s*"
                      r"table\s*:\s*\"([^\"]+)\"\s*;\s*\}", body)
    if not table:
        fail("%s in %s has no statetable" % (cell, path))
    inputs = table.group(1).split()
    internal = table.group(2).split()
    if len(internal) != 1:
        fail("%s: statetable with %d internal nodes" % (cell, len(internal)))

    rows = []
    for row in table.group(3).replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            fail("%s: statetable row '%s' not understood" % (cell, row.strip()))
        if any(value not in ("L", "H", "-") for value in fields[0]) or fields[1][0] != "-" \
                or fields[2][0] not in ("L", "H", "N"):
            fail("%s: statetable row '%s' uses values this script does not handle" % (cell, row.strip()))
        rows.append((fields[0], fields[2][0]))

    # Output pin with clock_gate_out_pin and its state_function
    outputs = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, pin.start())
        if re.search(r"clock_gate_out_pin\s*:\s*true", pin_body):
            function = re.search(r"state_function\s*:\s*\"([^\"]+)\"", pin_body)
            if not function:
                fail("%s: output %s has no state_function" % (cell, pin.group(1)))
            outputs.append((pin.group(1), function.group(1)))
    if len(outputs) != 1:
        fail("%s: %d clock gate outputs" % (cell, len(outputs)))

    return {"kind": kind.group(1), "inputs": inputs, "internal": internal[0], "rows": rows,
            "output": outputs[0]}


def row_matches(row, combination):
    return all(value == "-" or (value == "H") == bit for value, bit in zip(row, combination))


def check_complete(cell, function):
    for combination in itertools.product([False, True], repeat=len(function["inputs"])):
        matched = [row for row, _ in function["rows"] if row_matches(row, combination)]
        if len(matched) != 1:
            fail("%s: inputs %s match %d statetable rows" % (cell, combination, len(matched)))


def expression(liberty, names):
    tokens = re.findall(r"\w+|[!&|*+^()']|\S", liberty)
    output = []
    previous_operand = False
    for token in tokens:
        operand = re.fullmatch(r"\w+", token) is not None
        if operand and token not in names and token not in ("0", "1"):
            fail("state_function names unknown pin %s" % token)
        if token == "'":
            fail("postfix inversion in state_function is not handled")
        if (operand or token in ("!", "(")) and previous_operand:
            output.append("&")
        output.append({"*": "&", "+": "|", "!": "~"}.get(token, token))
        previous_operand = operand or token == ")"
    return " ".join(output)


def row_condition(pins, row):
    terms = [("" if value == "H" else "!") + pin for pin, value in zip(pins, row) if value != "-"]
    if not terms:
        return "1'b1"
    return terms[0] if len(terms) == 1 else "(" + " && ".join(terms) + ")"


def cell_text(cell, function):
    node = function["internal"]
    pins = function["inputs"]
    output, output_function = function["output"]
    ports = ", ".join("input logic %s" % pin for pin in pins)
    hold = [row_condition(pins, row) for row, next_state in function["rows"] if next_state == "N"]
    high = [row_condition(pins, row) for row, next_state in function["rows"] if next_state == "H"]
    lines = [
        "// %s, %s, statetable (\"%s\", \"%s\"), %s = %s"
        % (cell, function["kind"], " ".join(pins), node, output, output_function),
        "module liberty_%s (" % cell,
        ",\n".join("  input  logic %s" % pin for pin in pins) + ",",
        "  output logic %s" % output,
        ");",
        "",
        "  logic %s;" % node,
        "",
        "  always_latch begin",
        "    if (!(%s)) begin" % (" || ".join(hold) if hold else "1'b0"),
        "      %s = %s;" % (node, " || ".join(high) if high else "1'b0"),
        "    end",
        "  end",
        "",
        "  assign %s = %s;" % (output, expression(output_function, pins + [node])),
        "",
        "endmodule",
        "",
    ]
    functions = [
        "  // %s" % cell,
        "  function automatic logic %s_%s(%s, input logic %s);" % (cell, node, ports, node),
    ]
    first = True
    for row, next_state in function["rows"]:
        value = {"L": "1'b0", "H": "1'b1", "N": node}[next_state]
        condition = row_condition(pins, row)
        if not condition.startswith("("):
            condition = "(" + condition + ")"
        functions.append("    %sif %s return %s;" % ("" if first else "else ", condition, value))
        first = False
    functions += [
        "    return 1'bx;",
        "  endfunction",
        "",
        "  function automatic logic %s_%s(%s, input logic %s);" % (cell, output, ports, node),
        "    return %s;" % expression(output_function, pins + [node]),
        "  endfunction",
        "",
    ]
    return "\n".join(lines), "\n".join(functions)


def main():
    parser = argparse.ArgumentParser(description="Write clock gate latch models from Liberty statetables.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once for each corner")
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {path: read_text(path) for path in args.lib}
    modules = []
    functions = []
    for cell in args.cell:
        parsed = {path: cell_function(text, cell, path) for path, text in texts.items()}
        reference = parsed[args.lib[0]]
        for path, function in parsed.items():
            if function != reference:
                fail("%s differs between %s and %s" % (cell, args.lib[0], path))
        if reference["kind"] != "latch_posedge_precontrol":
            fail("%s is %s, not a latch gate on the rising edge" % (cell, reference["kind"]))
        check_complete(cell, reference)
        module_lines, function_lines = cell_text(cell, reference)
        modules.append(module_lines)
        functions.append(function_lines)
        print("icg_liberty: %s %s, %d statetable rows, %s = %s, same in %d files"
              % (cell, reference["kind"], len(reference["rows"]), reference["output"][0],
                 reference["output"][1], len(args.lib)))

    names = sorted(path.split("/")[-1] for path in args.lib)
    header = ["// Written by icg_liberty.py from %s" % ", ".join(names), ""]
    package = ["// Next internal state and output, for the event-order check", "package icg_liberty;", ""]
    package += functions + ["endpackage", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + modules + package))


if __name__ == "__main__":
    main()
