# ============================================================================
# netlist.py : structural Verilog reader for placed and routed netlists
# ============================================================================

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append(match.group(kind))
    if position != len(text):
        raise NetlistError(f"unreadable text near '{text[position:position + 40]}'")
    return tokens


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        raise NetlistError(f"unsized constant {token} in a connection")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}           # pin -> list of net bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}     # port -> direction
        self.ranges = {}         # port or wire -> (msb, lsb)
        self.instances = {}
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        """Bits of a whole net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    raise NetlistError(f"{module.name}: ANSI port lists are not read")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in DIRECTIONS:
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns += list(zip(target, source))
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{module.name}: '{token}' in a structural netlist")
            else:
                name = self.take()
                if name == "#":
                    raise NetlistError(f"{module.name}: parameterized instance of {token}")
                instance = Instance(token, name)
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                if name in module.instances:
                    raise NetlistError(f"{module.name}: instance {name} twice")
                module.instances[name] = instance


def read_netlist(path):
    """Modules of a structural Verilog file, by name."""
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            raise NetlistError(f"{path}: '{reader.peek()}' outside a module")
        module = reader.module()
        modules[module.name] = module
    return modules
