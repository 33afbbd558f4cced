# ==============================================================================
# netlist.py : reader of structural Verilog netlists
# ==============================================================================
# Only the structural subset is read: module headers, declarations, cell and
# module instances with named connections, and assigns between nets. Any
# other text raises NetlistError, so that no check passes on a netlist that
# it did not read in full. A net bit is "name", "name[3]" for a bit of a
# declared vector, or an escaped name with its backslash.

import re
import sys

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def width(self, name):
        if name not in self.vectors:
            return 1
        msb, lsb = self.vectors[name]
        return abs(msb - lsb) + 1


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{},;:.=#])
    )""",
    re.VERBOSE,
)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                break
            raise NetlistError(f"{path}: unreadable text near '{rest[:40]}'")
        position = match.end()
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
    return tokens


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------
class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected an index, found '{value}'")
        return int(value)

    def range_(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        vector = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if vector is not None:
                module.vectors[name] = vector
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self.path)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.port_bits(name)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right[-len(left):]))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {master}")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"{path}: unreadable constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c in "xX" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{b.lower()}" for b in bits]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            tokens = tokenize(handle.read(), path)
        for name, module in Parser(tokens, path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    if not modules:
        raise NetlistError("no module read from " + " ".join(paths))
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    used = {inst.master for module in modules.values() for inst in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module: " + " ".join(m.name for m in tops))
    return tops[0]


def masters(modules, top):
    """Count of leaf cells by master over the whole hierarchy below top."""
    counts = {}

    def walk(module, multiplicity):
        for inst in module.instances:
            if inst.master in modules:
                walk(modules[inst.master], multiplicity)
            else:
                counts[inst.master] = counts.get(inst.master, 0) + multiplicity

    walk(top, 1)
    return counts


if __name__ == "__main__":
    found = read(sys.argv[1:])
    for module in found.values():
        print(module.name, len(module.ports), "ports", len(module.instances), "instances")
