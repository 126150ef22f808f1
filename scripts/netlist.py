import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)

# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)    # pin -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)   # port -> (direction, msb, lsb)
    order: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bits, source bits)

    def port_bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append(value)
    return result


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.index = 0
        self.widths = {}

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        value = self.peek()
        if value is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' (token {self.index})")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expand(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; constants as 0 and 1."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        value = self.take()
        if re.match(r"\d+'", value):
            size, _, digits = value.partition("'")
            base = digits[0].lower() if digits[0].lower() in "bhdo" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["x"] * int(size)
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [str((number >> bit) & 1) for bit in reversed(range(int(size)))]
        if value.isdigit():
            return [str(int(value) & 1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.expand(value, msb, lsb)
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in self.widths and self.widths[value][0] is not None:
            return self.expand(value, *self.widths[value])
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.widths = {}
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters, which a netlist should not")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    msb, lsb = self.range_()
                    name = self.take()
                    module.ports[name] = (word, msb, lsb)
                    self.widths[name] = (msb, lsb)
                    module.order.append(name)
                elif word != ",":
                    module.order.append(word)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                msb, lsb = self.range_()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, msb, lsb)
                    self.widths[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            elif word == ";":
                continue
            else:
                instance = Instance(self.take(), word)
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlists(files):
    modules = {}
    for file in files:
        with open(file) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules
