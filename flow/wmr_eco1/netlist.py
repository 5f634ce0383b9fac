# ============================================================================
# netlist.py : flat gate netlists, cell functions and signatures
# ============================================================================

import gzip
import random
import re

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
# Only what the comparison needs is read: each cell's pins, their direction
# and the function of each output.  A cell with a flip-flop, latch or clock
# gate group, or without any output function, is a boundary of the logic.

def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _groups(text, start, kind):
    """Yields (name, body) of each group of one kind at the top of text."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), text[match.end():index - 1]
        position = index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        with _open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        library = text.find("{")
        for name, body in _groups(text, library + 1, "cell"):
            cell = Cell(name)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                cell.sequential = True
            for pin, pin_body in _groups(body, 0, "pin"):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            for bus, bus_body in _groups(body, 0, "bus"):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus] = None
                else:
                    cell.inputs.append(bus)
            if not cell.outputs or any(f is None for f in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


# Liberty's precedence: ! and ' first, then ^, then & (also * and a space),
# then | and +.  The parser writes a Python expression on integers, where
# every signal is a word of pattern bits and inversion is taken in the mask.
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            if token not in pins:
                raise ValueError(f"function {text!r} names {token}")
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"unread tokens in function {text!r}")
    return eval(f"lambda v, MASK: {expression}")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}


def _identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def _bits(expression, netlist):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        items = [item for item in expression[1:-1].split(",")]
        bits = []
        for item in items:
            bits.extend(_bits(item, netlist))
        return bits
    name = _identifier(expression)
    if name in netlist.buses:
        msb, lsb = netlist.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_verilog(path):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    netlist.top = header.group(1)
    body = text[text.find(";", header.end()) + 1:text.rfind("endmodule")]

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = _identifier(name)
                if msb is not None:
                    netlist.buses[name] = (int(msb), int(lsb))
                if kind in ("input", "output"):
                    bits = _bits(name, netlist)
                    (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not read: {statement[:60]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = instance.groups()
        cell = Instance(_identifier(name), master)
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            bits = _bits(expression, netlist)
            if len(bits) == 1:
                cell.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    cell.pins[f"{pin}[{index}]"] = bit
        netlist.instances[cell.name] = cell
    return netlist


def connect(netlist, cells, macro_outputs):
    """Fills each net's driver and loads; macro_outputs names block pins."""
    for name in netlist.inputs:
        netlist.driver[name] = ("port", name)
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            if cell is not None:
                output = base in cell.outputs
            else:
                output = base in macro_outputs.get(instance.master, ())
            if output:
                if net in netlist.driver:
                    raise ValueError(f"{net} has several drivers")
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    for name in netlist.outputs:
        netlist.loads.setdefault(name, []).append(("port", name))


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Every leaf (input port, register output, block output, constant) takes a
# word of random pattern bits drawn from its name, so that equal names give
# equal words in both netlists.  Each net's word is then its function over
# those patterns, and its support is the set of leaves it reads, as a bit
# mask over a shared numbering of leaf names.
class Evaluation:
    def __init__(self, width, leaf_numbers):
        self.width = width
        self.mask = (1 << width) - 1
        self.leaf_numbers = leaf_numbers
        self.word = {}
        self.support = {}

    def leaf(self, net, key):
        if key == "const:0":
            self.word[net] = 0
            self.support[net] = 0
            return
        if key == "const:1":
            self.word[net] = self.mask
            self.support[net] = 0
            return
        number = self.leaf_numbers.setdefault(key, len(self.leaf_numbers))
        self.word[net] = random.Random(key).getrandbits(self.width)
        self.support[net] = 1 << number


def evaluate(netlist, cells, leaf_key, width, leaf_numbers):
    """leaf_key(netlist, net, driver) gives a leaf's name, or None for logic."""
    evaluation = Evaluation(width, leaf_numbers)
    functions = {}
    pending = []
    for net, driver in netlist.driver.items():
        key = leaf_key(netlist, net, driver)
        if key is not None:
            evaluation.leaf(net, key)
        else:
            pending.append(net)

    def gate_inputs(instance, cell):
        return [instance.pins.get(pin) for pin in cell.inputs]

    # Depth first, with an explicit stack, since cones can be deep.  A net
    # is expanded once; meeting it again while expanded is a loop.
    expanded = set()
    for start in pending:
        if start in evaluation.word:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in evaluation.word:
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            instance = netlist.instances[name]
            cell = cells[instance.master]
            inputs = gate_inputs(instance, cell)
            missing = []
            for n in inputs:
                if n is None or n in evaluation.word or n in missing:
                    continue
                if n not in netlist.driver:
                    evaluation.leaf(n, "undriven:" + n)
                    continue
                missing.append(n)
            if missing:
                if net in expanded:
                    raise ValueError(f"combinational loop through {net}")
                expanded.add(net)
                for n in missing:
                    if n in expanded:
                        raise ValueError(f"combinational loop through {n}")
                    stack.append(n)
                continue
            key = (instance.master, pin)
            if key not in functions:
                functions[key] = compile_function(cell.outputs[pin], cell.inputs)
            values = [evaluation.word[n] if n is not None else 0 for n in inputs]
            evaluation.word[net] = functions[key](values, evaluation.mask)
            support = 0
            for n in inputs:
                if n is not None:
                    support |= evaluation.support[n]
            evaluation.support[net] = support
            stack.pop()
    return evaluation
