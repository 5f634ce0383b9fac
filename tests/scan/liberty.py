# ============================================================================
# liberty.py : cell functions from Liberty, written as Verilog models
# ============================================================================

import gzip
import re
from pathlib import Path


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty operators, tightest first: ! and ' (not), ^ (xor), * & and a space
# (and), + | (or).  Expressions become nested tuples.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis in '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise LibertyError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, exclusive())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
GROUP_OPEN = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;")
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
COMMENT = re.compile(r"/\*.*?\*/", re.S)


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_groups(text):
    """First group of a Liberty text with its simple attributes, as nested
    dicts under a root."""
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    length = len(text)
    while position < length:
        brace = text.find("{", position)
        close = text.find("}", position)
        if close < 0:
            break
        if 0 <= brace < close:
            segment = text[position:brace + 1]
            head = segment.rfind(";")
            for match in ATTRIBUTE.finditer(segment[:head + 1]):
                stack[-1]["attrs"].setdefault(match.group(1), match.group(2).strip('"'))
            opening = GROUP_OPEN.search(segment[head + 1:])
            if not opening:
                raise LibertyError(f"unreadable group near '{segment[-80:].strip()}'")
            group = {"type": opening.group(1), "name": opening.group(2).strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position = brace + 1
        else:
            for match in ATTRIBUTE.finditer(text[position:close]):
                stack[-1]["attrs"].setdefault(match.group(1), match.group(2).strip('"'))
            if len(stack) == 1:
                raise LibertyError("unbalanced braces")
            stack.pop()
            position = close + 1
            if len(stack) == 1:
                break
    return root


class Cell:
    def __init__(self, name, group, bus_types):
        self.name = name
        self.pins = {}           # name -> (direction, width, msb, lsb)
        self.functions = {}      # output pin -> tree
        self.registers = []      # ("ff" or "latch", state names, attrs)
        self.clock_gate = group["attrs"].get("clock_gating_integrated_cell")
        self.statetable = False
        for child in group["groups"]:
            if child["type"] == "pin":
                self.add_pin(child, 1, 0, 0)
            elif child["type"] == "bus":
                bus_type = bus_types.get(child["attrs"].get("bus_type"))
                if not bus_type:
                    raise LibertyError(f"{name}: bus {child['name']} has no known type")
                self.add_pin(child, *bus_type)
            elif child["type"] in ("ff", "latch"):
                states = [state.strip() for state in child["name"].split(",")]
                self.registers.append((child["type"], states, child["attrs"]))
            elif child["type"] == "statetable":
                self.statetable = True

    def add_pin(self, group, width, msb, lsb):
        direction = group["attrs"].get("direction")
        if direction == "internal":
            return
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"{self.name}: pin {group['name']} has no direction")
        for pin_name in group["name"].split(","):
            self.pins[pin_name.strip()] = (direction, width, msb, lsb)
            function = group["attrs"].get("function")
            if function and direction == "output":
                self.functions[pin_name.strip()] = parse_function(function)

    @property
    def inputs(self):
        return [pin for pin, entry in self.pins.items() if entry[0] == "input"]

    @property
    def outputs(self):
        return [pin for pin, entry in self.pins.items() if entry[0] != "input"]

    def is_sequential(self):
        return bool(self.registers or self.statetable or self.clock_gate)

    def is_macro(self):
        return not self.functions and not self.is_sequential() and bool(self.outputs)

    def follower(self):
        """(input, inverts) for a one-input cell whose output copies it."""
        if self.is_sequential() or len(self.inputs) != 1 or len(self.functions) != 1:
            return None
        source = self.inputs[0]
        tree = next(iter(self.functions.values()))
        if variables(tree) != {source}:
            return None
        low, high = evaluate(tree, {source: 0}), evaluate(tree, {source: 1})
        if (low, high) == (0, 1):
            return source, False
        if (low, high) == (1, 0):
            return source, True
        return None

    def scan_path(self):
        """(output, inverts) from SI to the output with SE held at 1."""
        if len(self.registers) != 1 or "SI" not in self.pins or "SE" not in self.pins:
            return None
        kind, states, attrs = self.registers[0]
        if kind != "ff" or "clear" in attrs or "preset" in attrs:
            return None
        next_state = parse_function(attrs["next_state"])
        seen = {}
        for other in (0, 1):
            for scan_in in (0, 1):
                values = {pin: other for pin in self.inputs}
                values.update(SE=1, SI=scan_in)
                seen.setdefault(scan_in, set()).add(evaluate(next_state, values))
        if seen[0] == seen[1] or len(seen[0]) != 1 or len(seen[1]) != 1:
            return None
        state_inverts = seen[1] == {0}
        for output, tree in self.functions.items():
            if tree == ("var", states[0]):
                return output, state_inverts
            if len(states) > 1 and tree == ("var", states[1]):
                return output, not state_inverts
        return None


def read_cells(paths, wanted):
    """Cells named in wanted, from the Liberty files in paths."""
    cells = {}
    for path in paths:
        text = read_text(path)
        if not any(name in text for name in wanted if name not in cells):
            continue
        text = COMMENT.sub(" ", text)
        bus_types = {}
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            attrs = dict(re.findall(r"(\w+)\s*:\s*([^;]+?)\s*;", match.group(2)))
            try:
                bus_types[match.group(1)] = (int(attrs["bit_width"]), int(attrs["bit_from"]),
                                             int(attrs["bit_to"]))
            except (KeyError, ValueError):
                raise LibertyError(f"{path}: type {match.group(1)} has no bit range")
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            last = body.rfind("}")
            tree = parse_groups(body[:last + 1])
            cells[name] = Cell(name, tree["groups"][0], bus_types)
    return cells


# ----------------------------------------------------------------------------
# Verilog models
# ----------------------------------------------------------------------------
def port_declaration(cell, pin):
    direction, width, msb, lsb = cell.pins[pin]
    keyword = "input wire" if direction == "input" else "output wire"
    if width > 1:
        return f"  {keyword} [{msb}:{lsb}] {pin}"
    return f"  {keyword} {pin}"


def write_model(cell, clock_to_q):
    """Verilog text of one cell's function.  Register outputs change
    clock_to_q after their edge, so that a zero-delay clock tree samples every
    register before any of them changes."""
    pins = list(cell.pins)
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(port_declaration(cell, pin) for pin in pins))
    lines.append(");")

    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate kind {cell.clock_gate} has no model")
        output = next(pin for pin in cell.outputs)
        enable = [pin for pin in cell.inputs if pin != "CLK"]
        lines.append("  reg enabled;")
        lines.append(f"  always @* if (!CLK) enabled = {' | '.join(enable)};")
        lines.append(f"  assign {output} = CLK & enabled;")
    elif cell.statetable:
        raise LibertyError(f"{cell.name}: state table without a clock gate kind")

    for kind, states, attrs in cell.registers:
        for state in states:
            lines.append(f"  reg {state};")
        if kind == "ff":
            if "clear" in attrs or "preset" in attrs:
                raise LibertyError(f"{cell.name}: flip-flop with clear or preset has no model")
            clock = verilog(parse_function(attrs["clocked_on"]))
            next_state = verilog(parse_function(attrs["next_state"]))
            # An edge from or to an unknown level may be a rising edge, so
            # it leaves the state unknown, as a clock gate with an unknown
            # enable must.
            lines.append(f"  wire clock = {clock};")
            lines.append("  reg clock_before;")
            lines.append("  always @(clock) begin")
            lines.append("    if (clock_before === 1'b0 && clock === 1'b1)")
            lines.append(f"      {states[0]} <= #{clock_to_q} {next_state};")
            lines.append("    else if (clock_before !== clock && clock_before !== 1'b1 && clock !== 1'b0)")
            lines.append(f"      {states[0]} <= #{clock_to_q} 1'bx;")
            lines.append("    clock_before = clock;")
            lines.append("  end")
        else:
            if "clear" in attrs or "preset" in attrs:
                raise LibertyError(f"{cell.name}: latch with clear or preset has no model")
            enable = verilog(parse_function(attrs["enable"]))
            data = verilog(parse_function(attrs["data_in"]))
            lines.append(f"  always @* if ({enable}) {states[0]} <= #{clock_to_q} {data};")
        if len(states) > 1:
            lines.append(f"  always @* {states[1]} = ~{states[0]};")

    for output, tree in cell.functions.items():
        lines.append(f"  assign {output} = {verilog(tree)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_black_box(cell):
    """Ports only: outputs float and read as unknown."""
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(port_declaration(cell, pin) for pin in cell.pins))
    lines.append(");")
    lines.append("endmodule\n")
    return "\n".join(lines)
