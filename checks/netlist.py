import re

from checks.common import CannotRun

_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{};:,.=#])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # port names in order
        self.direction = {}            # port name: input, output or inout
        self.ranges = {}               # net name: (msb, lsb), or None for a scalar
        self.instances = []            # (cell, instance name, {pin: [bits]})
        self.assigns = []              # (bit of the left side, bit or constant of the right)

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction.get(port)) for bit in self.bits(port)]


def _tokens(text):
    for match in _TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise CannotRun(f"unparsed character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            # An escaped name is one word; keep it apart from a bit of a bus of the same spelling.
            value = "\\" + value
        yield kind, value


def _constant(token):
    if "'" not in token:
        width, digits, base = 32, token, 10
    else:
        size, rest = token.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].strip().replace("_", "")
        width = int(size) if size else 32
    if base == 2:
        bits = digits.lower().rjust(width, digits[0].lower() if digits[0].lower() in "xz" else "0")[-width:]
    elif base == 16 and not re.search(r"[xXzZ?]", digits):
        bits = bin(int(digits, 16))[2:].rjust(width, "0")[-width:]
    elif base == 16:
        bits = "".join(4 * d.lower() if d.lower() in "xz?" else bin(int(d, 16))[2:].rjust(4, "0") for d in digits)
        bits = bits.rjust(width, "0")[-width:]
    else:
        bits = bin(int(digits, base))[2:].rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits.replace("?", "z")]


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CannotRun("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            context = " ".join(token for _, token in self.tokens[max(0, self.position - 6):self.position + 3])
            raise CannotRun(f"unparsed netlist text: expected {expected!r}, found {value!r} near '{context}'")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek(1) == "{" and re.fullmatch(r"\d+", self.peek() or ""):
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    while self.peek() == ",":
                        self.take(",")
                        inner += self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            return _constant(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        names = []
        while True:
            name = self.take()
            names.append(name)
            module.ranges.setdefault(name, span)
            if span is not None:
                module.ranges[name] = span
            if kind in DIRECTIONS:
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == "=" and kind not in DIRECTIONS:
                self.take("=")
                left = module.bits(name)
                right = self.expression(module)
                module.assigns += list(zip(left, right[-len(left):]))
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise CannotRun(f"module {module.name} has parameters, which a netlist should not")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    kind = self.take()
                    self.declaration(module, kind)
                    continue
                name = self.take()
                if name == ",":
                    continue
                module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise CannotRun(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.take()
                self.declaration(module, token)
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(right) < len(left):
                        right = ["1'b0"] * (len(left) - len(right)) + right
                    module.assigns += list(zip(left, right[-len(left):]))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token in ("specify", "always", "initial", "function", "task", "generate"):
                raise CannotRun(f"module {module.name} holds behaviour ({token}), which a netlist should not")
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise CannotRun(f"instance of {cell} in {module.name} has parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                raise CannotRun(f"instance {name} of {cell} connects by position, which is not read")
            self.take(".")
            # A pin written as an escaped bit of a bus is read as that bit.
            pin = self.take().lstrip("\\")
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "`":
                raise CannotRun("compiler directive in a netlist")
            if self.peek() != "module":
                raise CannotRun(f"unparsed netlist text: {self.peek()!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found


def read(*paths):
    """Modules of one or more structural Verilog files."""
    modules = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"^\s*`timescale[^\n]*", "", text, flags=re.M)
        modules.update(_Parser(text).modules())
    if not modules:
        raise CannotRun(f"no module in {', '.join(map(str, paths))}")
    return modules


def is_constant(bit):
    return bit.startswith("1'b")


class Connectivity:
    """Drivers and loads of each bit of one module, through its assigns.

    library gives direction(cell, pin) and span(cell, pin), the (msb, lsb) of a bus pin or None.
    """

    def __init__(self, module, library):
        self.module = module
        self.alias = dict(module.assigns)
        self.drivers = {}
        self.loads = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        self.cells = {}
        for cell, name, pins in module.instances:
            places = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                direction = library.direction(cell, pin)
                span = library.span(cell, pin)
                if span is None and len(bits) == 1:
                    names = [pin]
                else:
                    msb, lsb = span if span is not None else (len(bits) - 1, 0)
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    if len(names) != len(bits):
                        raise CannotRun(f"{name} ({cell}) pin {pin} has {len(bits)} bits connected, not {len(names)}")
                for place, bit in zip(names, bits):
                    net = self.resolve(bit)
                    places[place] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, place))
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, place))
            self.cells[name] = (cell, places)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise CannotRun(f"assign loop at {bit}")
        return bit

    def net_of(self, instance, place):
        return self.cells[instance][1].get(place)
