# ==========================================================================
# netlist.py  Readers for structural Verilog and Liberty cells
# ==========================================================================

import gzip
import pathlib
import re


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
def open_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


LIBERTY_LINE = re.compile(r"^[ \t]*(?:cell|pin|bus|direction|ff|latch|ff_bank|latch_bank|statetable"
                          r"|clock_gating_integrated_cell|memory|next_state|data_in)\b[^\n]*", re.M)


def read_liberty(paths):
    """Pin directions of every cell, and for sequential cells the data pins
    that its next state reads. Macros with a memory group are marked."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as stream:
            text = stream.read()
        for line in LIBERTY_LINE.finditer(text):
            text = line.group(0).strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = {"pins": {}, "sequential": False, "memory": False, "next_state": set()}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text) or text.startswith("statetable") \
                    or text.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
            elif re.match(r"memory\s*\(", text):
                cell["sequential"] = True
                cell["memory"] = True
            match = re.match(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", text)
            if match:
                cell["next_state"].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    if not cells:
        raise ReadError("no cells in the Liberty files")
    return cells


# --------------------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|([A-Za-z_][\w$]*)|(\d+)|(\S))", re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1) is not None:
            continue
        if match.group(2) is not None:
            result.append(("id", match.group(2)[1:]))
        elif match.group(3) is not None:
            result.append(("const", match.group(3)))
        elif match.group(4) is not None:
            result.append(("id", match.group(4)))
        elif match.group(5) is not None:
            result.append(("num", match.group(5)))
        elif match.group(6) is not None:
            result.append(("sym", match.group(6)))
    if text[position:].strip():
        raise ReadError("cannot read the netlist near %r" % text[position:position + 60])
    return result


def constant_bits(literal):
    size, value = literal.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" if d in "xX" else "z" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base in "do":
        number = int(digits, 10 if base == "d" else 8)
        bits = format(number, "b")
    else:
        raise ReadError("cannot read the constant %s" % literal)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b%s" % b for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise ReadError("expected %r, found %r" % (value, item[1]))
        self.index += 1
        return item

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (value, i) for i in range(high, low + step, step)]
                self.take("]")
                return ["%s[%d]" % (value, high)]
            return module.bits(value)
        if value == ")":
            return []
        raise ReadError("cannot read the expression at %r" % value)

    def declaration(self, module, kind):
        width = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append({"name": name, "master": master, "pins": connections})

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise ReadError("module %s has no endmodule" % module.name)
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ReadError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                module.assigns += list(zip(left, right))
            elif kind == "id":
                self.take()
                self.instance(module, value)
            else:
                raise ReadError("unexpected %r in module %s" % (value, module.name))


def read_verilog(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError("cannot read %s (%s)" % (path, error))
    parser = Parser(tokens(text))
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise ReadError("no module in %s" % path)
    return modules
