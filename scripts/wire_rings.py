#!/usr/bin/env python3
# ============================================================================
# wire_rings.py : rings of wire in a routed DEF's nets
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
import time
from bisect import bisect_left, bisect_right
from collections import deque


class ReadError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None


TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BUCKET = 2048


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.layer_types = {}
        self.widths = {}          # routing layer -> default width, microns
        self.vias = {}            # via -> [layers]
        self.masters = {}         # master -> (width, height, {pin: [(layer, rect)]})


def read_lef(path, library):
    """Layers, fixed vias and signal pin shapes of one LEF file."""
    block = None
    via_layers = []
    master = None
    pin = None
    pin_use = "SIGNAL"
    shapes = []
    layer = None
    in_port = False
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if master is not None:
                if pin is not None:
                    if key == "USE" and len(words) > 1:
                        pin_use = words[1].rstrip(";")
                    elif key == "PORT":
                        in_port = True
                    elif in_port and key == "LAYER":
                        layer = words[1].rstrip(";")
                    elif in_port and key == "RECT":
                        numbers = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                        shapes.append((layer, tuple(numbers)))
                    elif in_port and key == "POLYGON":
                        numbers = [float(word) for word in words[1:] if word != ";"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif in_port and key == "END":
                        in_port = False
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        master[3][pin] = [] if pin_use in ("POWER", "GROUND") else shapes
                        pin = None
                    continue
                if key == "SIZE":
                    master[1] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    master[2] = (float(words[1]), float(words[2]))
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    pin_use = "SIGNAL"
                    shapes = []
                    in_port = False
                elif key == "END" and len(words) > 1 and words[1] == master[0]:
                    library.masters[master[0]] = (master[1], master[2], master[3])
                    master = None
                continue
            if block is None:
                if key == "MACRO" and len(words) > 1:
                    master = [words[1], (0.0, 0.0), (0.0, 0.0), {}]
                elif key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block = (key, words[1])
                    via_layers = []
                elif key in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                    block = (key, key)
                continue
            if key == "END" and len(words) > 1 and words[1] == block[1]:
                if block[0] == "VIA":
                    library.vias[block[1]] = via_layers
                block = None
                continue
            if block[0] == "LAYER" and key == "TYPE" and len(words) > 1:
                library.layer_types[block[1]] = words[1].rstrip(";")
            elif block[0] == "LAYER" and key == "WIDTH" and len(words) > 1 and block[1] not in library.widths:
                library.widths[block[1]] = float(words[1])
            elif block[0] == "VIA" and key == "LAYER" and len(words) > 1:
                via_layers.append(words[1].rstrip(";"))
    if master is not None:
        raise ReadError(f"{path}: MACRO {master[0]} has no END")
    if block is not None and block[0] in ("LAYER", "VIA"):
        raise ReadError(f"{path}: {block[0]} {block[1]} has no END")


# ----------------------------------------------------------------------------
# Pin shapes in place
# ----------------------------------------------------------------------------
def orient_point(x, y, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise ReadError(f"unknown orientation {orient}")


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class PinShapes:
    """Placed shapes of the pins of cells, macros and the block."""

    def __init__(self, library, dbu):
        self.library = library
        self.dbu = dbu
        self.cache = {}

    def master_pin(self, master_name, pin, orient):
        key = (master_name, pin, orient)
        if key in self.cache:
            return self.cache[key]
        master = self.library.masters.get(master_name)
        if master is None:
            raise ReadError(f"master {master_name} is in no LEF file given")
        (width, height), (origin_x, origin_y), pins = master
        if pin not in pins:
            raise ReadError(f"master {master_name} has no pin {pin}")
        dbu = self.dbu
        box = orient_rect((0, 0, round(width * dbu), round(height * dbu)), orient)
        shapes = []
        for layer, rect in pins[pin]:
            placed = tuple(round((value + (origin_x if index % 2 == 0 else origin_y)) * dbu)
                           for index, value in enumerate(rect))
            x0, y0, x1, y1 = orient_rect(placed, orient)
            shapes.append((layer, (x0 - box[0], y0 - box[1], x1 - box[0], y1 - box[1])))
        self.cache[key] = shapes
        return shapes

    def component_pin(self, component, pin):
        master_name, x, y, orient = component
        shapes = self.master_pin(master_name, pin, orient)
        return [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, (x0, y0, x1, y1) in shapes]


def block_pin(words):
    """Shapes of one PINS statement, each port at its own placement."""
    shapes = []
    pending = []
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count:
            key = words[index + 1]
            if key == "PORT":
                pending = []
            elif key == "LAYER":
                position = index + 3
                while words[position] != "(":
                    position += 1
                numbers = [int(words[position + 1]), int(words[position + 2]),
                           int(words[position + 5]), int(words[position + 6])]
                pending.append((words[index + 2], tuple(numbers)))
                index = position + 8
                continue
            elif key == "POLYGON":
                position = index + 3
                numbers = []
                while position < count and words[position] not in ("+", ";"):
                    if words[position] not in ("(", ")", "MASK") and words[position - 1] != "MASK":
                        numbers.append(int(words[position]))
                    position += 1
                xs, ys = numbers[0::2], numbers[1::2]
                pending.append((words[index + 2], (min(xs), min(ys), max(xs), max(ys))))
                index = position
                continue
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 3]), int(words[index + 4])
                orient = words[index + 6]
                for layer, rect in pending:
                    x0, y0, x1, y1 = orient_rect(rect, orient)
                    shapes.append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
                pending = []
                index += 7
                continue
        index += 1
    return shapes


# ----------------------------------------------------------------------------
# Graph of one net
# ----------------------------------------------------------------------------
class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        parent = self.parent
        root = node
        while parent.setdefault(root, root) != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, a, b):
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a == root_b:
            return False
        self.parent[root_a] = root_b
        return True


def merge_intervals(spans):
    """Union of closed intervals, where touching ones join."""
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            if high > merged[-1][1]:
                merged[-1][1] = high
        else:
            merged.append([low, high])
    return merged


def interval_at(intervals, starts, value):
    index = bisect_right(starts, value) - 1
    if index >= 0 and intervals[index][1] >= value:
        return index
    return -1


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def layer_edges(segments, points, rects):
    """Edges of one layer between the points where wires and pins meet.

    Collinear segments of a track are merged first, so that overlapping or
    repeated wire is one piece of metal.  Each merged piece is cut at every
    segment end, via landing, crossing and pin shape edge that lies on it."""
    rows = {}
    columns = {}
    edges = []
    nodes = set(points)
    for x1, y1, x2, y2 in segments:
        nodes.add((x1, y1))
        nodes.add((x2, y2))
        if y1 == y2:
            rows.setdefault(y1, []).append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            columns.setdefault(x1, []).append((min(y1, y2), max(y1, y2)))
        else:
            edges.append(((x1, y1), (x2, y2)))

    rows = {y: merge_intervals(spans) for y, spans in rows.items()}
    columns = {x: merge_intervals(spans) for x, spans in columns.items()}
    row_starts = {y: [span[0] for span in spans] for y, spans in rows.items()}
    column_starts = {x: [span[0] for span in spans] for x, spans in columns.items()}
    row_cuts = {y: [{span[0], span[1]} for span in spans] for y, spans in rows.items()}
    column_cuts = {x: [{span[0], span[1]} for span in spans] for x, spans in columns.items()}

    for x, y in nodes:
        if y in rows:
            index = interval_at(rows[y], row_starts[y], x)
            if index >= 0:
                row_cuts[y][index].add(x)
        if x in columns:
            index = interval_at(columns[x], column_starts[x], y)
            if index >= 0:
                column_cuts[x][index].add(y)

    # Crossings of a row and a column away from their ends
    row_keys = sorted(rows)
    column_keys = sorted(columns)
    for x, spans in columns.items():
        for span_index, (low, high) in enumerate(spans):
            for y in row_keys[bisect_left(row_keys, low):bisect_right(row_keys, high)]:
                index = interval_at(rows[y], row_starts[y], x)
                if index >= 0:
                    row_cuts[y][index].add(x)
                    column_cuts[x][span_index].add(y)

    # Pin shape edges on the wires that enter them
    for _, (x0, y0, x1, y1) in rects:
        for y in row_keys[bisect_left(row_keys, y0):bisect_right(row_keys, y1)]:
            for index, (low, high) in enumerate(rows[y]):
                if low <= x1 and high >= x0:
                    row_cuts[y][index].update((max(low, x0), min(high, x1)))
        for x in column_keys[bisect_left(column_keys, x0):bisect_right(column_keys, x1)]:
            for index, (low, high) in enumerate(columns[x]):
                if low <= y1 and high >= y0:
                    column_cuts[x][index].update((max(low, y0), min(high, y1)))

    for y, cuts in row_cuts.items():
        for cut in cuts:
            ordered = sorted(cut)
            edges.extend(((a, y), (b, y)) for a, b in zip(ordered, ordered[1:]))
    for x, cuts in column_cuts.items():
        for cut in cuts:
            ordered = sorted(cut)
            edges.extend(((x, a), (x, b)) for a, b in zip(ordered, ordered[1:]))
    return edges


class PinIndex:
    """Pin shapes of one layer in buckets, for the point lookups."""

    def __init__(self, rects):
        self.buckets = {}
        for entry in rects:
            _, (x0, y0, x1, y1) = entry
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets.setdefault((bx, by), []).append(entry)

    def pins_at(self, x, y):
        return [pin for pin, rect in self.buckets.get((x // BUCKET, y // BUCKET), ()) if inside(rect, x, y)]


def find_rings(segments, vias, pins, half_widths):
    """Rings of one net, each as (closing edge, wire points of the rest).

    segments: layer -> [(x1, y1, x2, y2)]; vias: set of (lower, upper, x, y);
    pins: [(name, [(layer, rect)])].  A pin is one node: every wire point on
    its shapes, widened by half the layer's wire width, joins it."""
    landings = {}
    for lower, upper, x, y in vias:
        landings.setdefault(lower, set()).add((x, y))
        landings.setdefault(upper, set()).add((x, y))
    pin_rects = {}
    for pin_index, (_, shapes) in enumerate(pins):
        for layer, (x0, y0, x1, y1) in shapes:
            grow = half_widths.get(layer, 0)
            pin_rects.setdefault(layer, []).append(
                (("PIN", pin_index), (x0 - grow, y0 - grow, x1 + grow, y1 + grow)))
    indexes = {layer: PinIndex(rects) for layer, rects in pin_rects.items()}
    pin_union = UnionFind()

    def node_of(layer, x, y):
        index = indexes.get(layer)
        if index is None:
            return (layer, x, y)
        found = index.pins_at(x, y)
        if not found:
            return (layer, x, y)
        # Overlapping pins of one net are one piece of metal
        for other in found[1:]:
            pin_union.union(found[0], other)
        return found[0]

    raw = []
    for layer in set(segments) | set(landings):
        for a, b in layer_edges(segments.get(layer, ()), landings.get(layer, ()), pin_rects.get(layer, ())):
            raw.append(((layer,) + a, (layer,) + b))
    raw.extend(((lower, x, y), (upper, x, y)) for lower, upper, x, y in sorted(vias))
    mapped = [(node_of(*a), node_of(*b), a, b) for a, b in raw]

    union = UnionFind()
    adjacency = {}
    rings = []
    for u, v, a, b in mapped:
        if u[0] == "PIN":
            u = pin_union.find(u)
        if v[0] == "PIN":
            v = pin_union.find(v)
        if u == v:
            if u[0] != "PIN" or a[0] != b[0]:
                continue
            # Wire that leaves a pin and comes back to it
            middle = ((a[1] + b[1]) // 2, (a[2] + b[2]) // 2)
            if any(pin_union.find(pin) == u for pin in indexes[a[0]].pins_at(*middle)):
                continue
            rings.append(((a, b), []))
            continue
        if union.union(u, v):
            adjacency.setdefault(u, []).append((v, a, b))
            adjacency.setdefault(v, []).append((u, b, a))
        else:
            rings.append(((a, b), ring_path(adjacency, u, v)))
    return rings


def ring_path(adjacency, start, goal):
    """Wire points of the forest path between two nodes."""
    previous = {start: None}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        if node == goal:
            break
        for other, here, there in adjacency.get(node, ()):
            if other not in previous:
                previous[other] = (node, here, there)
                queue.append(other)
    points = []
    node = goal
    while previous.get(node) is not None:
        node, here, there = previous[node]
        points.extend((there, here))
    return points


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Net:
    __slots__ = ("name", "segments", "vias", "wired", "connections")

    def __init__(self, name):
        self.name = name
        self.segments = {}
        self.vias = []
        self.wired = False
        self.connections = []


def via_layer_pair(name, def_vias, library):
    if name in def_vias:
        layers = def_vias[name]
    elif name in library.vias:
        layers = library.vias[name]
    else:
        raise ReadError(f"via {name} has no definition in the DEF or the LEF files")
    if isinstance(layers, tuple):
        return layers
    routing = [layer for layer in layers if library.layer_types.get(layer) == "ROUTING"]
    unknown = [layer for layer in layers if layer not in library.layer_types]
    if unknown or len(routing) != 2:
        raise ReadError(f"via {name}: layers {' '.join(layers)} are not two routing layers and a cut"
                        + (" (give the technology LEF)" if unknown else ""))
    return tuple(routing)


def parse_wiring(net, words, start, def_vias, library, pairs):
    """Reads paths from words[start] to the next '+' or ';'; returns the index there."""
    index = start
    count = len(words)
    layer = None
    last = None
    while index < count:
        word = words[index]
        if word in ("+", ";"):
            return index
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            last = None
            while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            continue
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            end = index + 3
            while words[end] != ")":
                end += 1
            if last is None and (x == "*" or y == "*"):
                raise ReadError(f"net {net.name}: '*' in the first point of a path")
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                net.segments.setdefault(layer, []).append(last + point)
            last = point
            net.wired = True
            index = end + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "RECT":
            # Patch metal at the last point, which adds no path
            end = index + 1
            while words[end] != ")":
                end += 1
            index = end + 1
            continue
        if word == "VIRTUAL":
            end = index + 1
            while words[end] != ")":
                end += 1
            last = (int(words[index + 2]), int(words[index + 3]))
            index = end + 1
            continue
        if last is None:
            raise ReadError(f"net {net.name}: via {word} before any point")
        if word not in pairs:
            pairs[word] = via_layer_pair(word, def_vias, library)
        lower, upper = pairs[word]
        if layer == lower:
            other = upper
        elif layer == upper:
            other = lower
        else:
            raise ReadError(f"net {net.name}: via {word} ({lower}, {upper}) placed on {layer}")
        net.vias.append((lower, upper) + last)
        net.wired = True
        layer = other
        index += 1
        if index < count and words[index] in ORIENTS:
            index += 1
    raise ReadError(f"net {net.name}: statement ends inside its wiring")


def parse_net(words, def_vias, library, pairs):
    net = Net(words[1])
    index = 2
    count = len(words)
    while index < count and words[index] not in ("+", ";"):
        if words[index] == "(":
            net.connections.append((words[index + 1], words[index + 2]))
            index += 4
            continue
        index += 1
    while index < count:
        word = words[index]
        if word == ";":
            return net
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key in WIRING_KEYS:
            index = parse_wiring(net, words, index + 2, def_vias, library, pairs)
        elif key == "SHIELD":
            # The shield net's own wiring, not this net's
            index = parse_wiring(Net(words[index + 2]), words, index + 3, def_vias, library, pairs)
        elif key == "VIA":
            name = words[index + 2]
            position = index + 3
            if words[position] == "MASK":
                position += 2
            if words[position] in ORIENTS:
                position += 1
            if name not in pairs:
                pairs[name] = via_layer_pair(name, def_vias, library)
            while words[position] == "(":
                net.vias.append(pairs[name] + (int(words[position + 1]), int(words[position + 2])))
                net.wired = True
                position += 4
            index = position
        elif key in ("SUBNET", "RECT", "POLYGON"):
            raise ReadError(f"net {net.name}: + {key} is not read by this check")
        else:
            index += 2
    raise ReadError(f"net {net.name}: no ';' at its end")


def def_via(words):
    """Layers of one DEF via: a tuple (bottom, top) from LAYERS, else a list."""
    if "LAYERS" in words:
        position = words.index("LAYERS")
        return (words[position + 1], words[position + 3])
    layers = []
    for position, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[position + 1] not in layers:
            layers.append(words[position + 1])
    return layers


def statements(stream):
    """Statements of a section as word lists, up to its END line."""
    words = []
    for line in stream:
        tokens = TOKEN.findall(line)
        if not tokens:
            continue
        if not words and tokens[0] == "END":
            return
        if tokens[-1] == ";" and tokens.count(";") == 1:
            words.extend(tokens)
            yield words
            words = []
            continue
        for token in tokens:
            words.append(token)
            if token == ";":
                yield words
                words = []
    raise ReadError("file ends inside a section")


def component_place(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return None


def net_pins(net, components, block_pins, shapes):
    pins = []
    for first, second in net.connections:
        if first == "PIN":
            if second not in block_pins:
                raise ReadError(f"net {net.name}: no block pin {second}")
            placed = block_pins[second]
        else:
            component = components.get(first)
            if component is None:
                raise ReadError(f"net {net.name}: no component {first}")
            if component == "unplaced":
                raise ReadError(f"net {net.name}: component {first} is not placed")
            placed = shapes.component_pin(component, second)
        if placed:
            pins.append((f"{first}/{second}", placed))
    return pins


def check_def(path, library, patterns, touching):
    def_vias = {}
    pairs = {}
    components = {}
    block_pins = {}
    counts = {"nets": 0, "matched": 0, "wired": 0, "dbu": 0}
    found = []
    shapes = None
    half_widths = {}
    sections = set()
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and len(words) > 3:
                counts["dbu"] = int(words[3])
                shapes = PinShapes(library, counts["dbu"])
                if touching:
                    half_widths = {layer: round(width * counts["dbu"] / 2)
                                   for layer, width in library.widths.items()}
            elif key == "VIAS":
                sections.add(key)
                for statement in statements(stream):
                    if statement[0] == "-":
                        def_vias[statement[1]] = def_via(statement)
            elif key == "COMPONENTS":
                sections.add(key)
                for statement in statements(stream):
                    if statement[0] == "-":
                        components[statement[1]] = component_place(statement) or "unplaced"
            elif key == "PINS":
                sections.add(key)
                for statement in statements(stream):
                    if statement[0] == "-":
                        block_pins[statement[1]] = block_pin(statement)
            elif key == "NETS":
                sections.add(key)
                if shapes is None:
                    raise ReadError(f"{path}: NETS before UNITS")
                declared = int(words[1])
                for statement in statements(stream):
                    if statement[0] != "-":
                        raise ReadError(f"{path}: NETS holds a statement that is not a net: "
                                        f"{' '.join(statement[:4])}")
                    counts["nets"] += 1
                    name = statement[1]
                    if patterns and not any(fnmatch.fnmatchcase(name, pattern)
                                            or fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
                                            for pattern in patterns):
                        continue
                    counts["matched"] += 1
                    net = parse_net(statement, def_vias, library, pairs)
                    if not net.wired:
                        continue
                    counts["wired"] += 1
                    pins = net_pins(net, components, block_pins, shapes)
                    rings = find_rings(net.segments, set(net.vias), pins, half_widths)
                    found.extend((net.name, closing, points, pins) for closing, points in rings)
                if counts["nets"] != declared:
                    raise ReadError(f"{path}: {counts['nets']} nets read, {declared} declared")
    if "NETS" not in sections:
        raise ReadError(f"{path}: no NETS section")
    return found, counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def describe(ring, dbu):
    name, (a, b), points, pins = ring
    points = [a, b] + points
    xs = [point[1] for point in points]
    ys = [point[2] for point in points]
    layers = sorted({point[0] for point in points})
    if a[0] == b[0]:
        where = f"{a[0]} ({(a[1] + b[1]) / 2 / dbu:.3f}, {(a[2] + b[2]) / 2 / dbu:.3f})"
    else:
        where = f"{a[0]}-{b[0]} via ({a[1] / dbu:.3f}, {a[2] / dbu:.3f})"
    through = sorted({pin for pin, placed in pins
                      if any(layer == point[0] and inside(rect, point[1], point[2])
                             for point in points for layer, rect in placed)})
    text = (f"ring  {name}  {where}  layers {','.join(layers)}  "
            f"box ({min(xs) / dbu:.3f}, {min(ys) / dbu:.3f}) ({max(xs) / dbu:.3f}, {max(ys) / dbu:.3f})")
    if through:
        text += "  through pin " + " ".join(through)
    return text


def main():
    parser = argparse.ArgumentParser(description="Rings of wire in the routed nets of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--nets", nargs="+", default=[], help="net name patterns (glob)")
    parser.add_argument("--report")
    parser.add_argument("--touching", action="store_true",
                        help="pin shapes widened by half the wire width, so that metal that only touches a pin joins it")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        library = Library()
        for lef in args.lef:
            read_lef(lef, library)
        found, counts = check_def(args.def_file, library, args.nets, args.touching)
        if args.nets and not counts["matched"]:
            raise ReadError(f"no net matches {' '.join(args.nets)}")
        if not counts["wired"]:
            raise ReadError(f"{args.def_file}: no routed wiring in the checked nets")
    except Exception as error:
        # Anything unread is a failure of the check, never a pass
        reason = str(error) if isinstance(error, ReadError) else f"{type(error).__name__} {error}"
        message = f"wire rings: FAIL (cannot check: {reason})"
        print(message)
        if args.report:
            with open(args.report, "w") as stream:
                stream.write(message + "\n")
        return 2

    dbu = counts["dbu"]
    lines = [describe(ring, dbu) for ring in found]
    nets = len({ring[0] for ring in found})
    verdict = "FAIL" if found else "pass"
    lines.append(f"wire rings: {verdict} ({len(found)} rings on {nets} nets, {counts['wired']} routed nets "
                 f"of {counts['nets']} in {args.def_file}, {time.monotonic() - started:.1f} s)")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
