# ============================================================================
# layout_db.py : LEF and DEF readers for the project's checks
# ============================================================================

import gzip
import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
@dataclass
class Master:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)    # name -> (direction, use)

    @property
    def is_block(self):
        return self.cls.startswith("BLOCK")

    @property
    def is_core(self):
        return self.cls.startswith("CORE")

    def outputs(self):
        return [p for p, (d, u) in self.pins.items() if d == "OUTPUT" and u not in ("POWER", "GROUND")]

    def inputs(self):
        return [p for p, (d, u) in self.pins.items() if d == "INPUT" and u not in ("POWER", "GROUND")]


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)   # name -> (width, height)
    routing_layers: list = field(default_factory=list)

    def layer_index(self, name):
        try:
            return self.routing_layers.index(name)
        except ValueError:
            raise ReadError(f"layer {name} is not a routing layer of the technology LEF") from None


def read_lefs(paths):
    library = Library()
    for path in paths:
        with open_text(path) as stream:
            _read_lef(stream, library)
    return library


def _read_lef(stream, library):
    master = None
    pin = None
    layer = None
    site = None
    in_port = False
    in_properties = False
    for raw in stream:
        words = raw.split()
        if not words:
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS":
            in_properties = True
        if in_properties:
            in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
            continue
        if master is None and site is None and layer is None:
            if key == "MACRO":
                master = Master(words[1])
            elif key == "SITE" and len(words) == 2:
                site = [words[1], 0.0, 0.0]
            elif key == "LAYER" and len(words) == 2:
                layer = [words[1], ""]
            continue
        if layer is not None:
            if key == "TYPE":
                layer[1] = words[1]
            elif key == "END" and len(words) > 1 and words[1] == layer[0]:
                if layer[1] == "ROUTING":
                    library.routing_layers.append(layer[0])
                layer = None
            continue
        if site is not None:
            if key == "SIZE":
                site[1], site[2] = float(words[1]), float(words[3])
            elif key == "END" and len(words) > 1 and words[1] == site[0]:
                library.sites[site[0]] = (site[1], site[2])
                site = None
            continue
        if pin is not None:
            if key == "PORT":
                in_port = True
            elif in_port and key == "END":
                in_port = False
            elif not in_port and key == "DIRECTION":
                master.pins[pin] = (words[1], master.pins[pin][1])
            elif not in_port and key == "USE":
                master.pins[pin] = (master.pins[pin][0], words[1])
            elif not in_port and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            continue
        if key == "CLASS":
            master.cls = " ".join(w for w in words[1:] if w != ";")
        elif key == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = words[1]
            master.pins[pin] = ("", "SIGNAL")
        elif key == "OBS":
            pin = None
        elif key == "END" and len(words) > 1 and words[1] == master.name:
            library.masters[master.name] = master
            master = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    rect: tuple = (0, 0, 0, 0)
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"

    def bbox(self):
        x0, y0, x1, y1 = _orient_rect(self.rect, self.orient)
        return (self.x + x0, self.y + y0, self.x + x1, self.y + y1)


def _orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "E":
        return (-y1, x0, -y0, x1)
    if orient == "W":
        return (y0, -x1, y1, -x0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    if orient == "FE":
        return (y0, x0, y1, x1)
    if orient == "FW":
        return (-y1, -x1, -y0, -x0)
    raise ReadError(f"unknown pin orientation {orient}")


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)         # (x, y, count, step, site)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)    # placement rectangles
    nets: dict = field(default_factory=dict)         # name -> [(inst or None, pin)]
    net_layers: set = field(default_factory=set)
    special_layers: set = field(default_factory=set)
    sections: set = field(default_factory=set)


_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS",
             "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
             "STYLES", "PINPROPERTIES")


def read_def(path, with_nets=True):
    design = Design()
    with open_text(path) as stream:
        text = "".join(line for line in stream if not line.lstrip().startswith("#"))
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] in _SECTIONS:
            section = None
            words = words[2:]
            if not words:
                continue
            key = words[0]
        if section is None:
            if key in _SECTIONS:
                section = key
                design.sections.add(key)
            elif key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(w) for w in words if _is_int(w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                design.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[9]),
                                    int(words[11]), words[2]))
            continue
        if key != "-":
            continue
        if section == "COMPONENTS":
            _component(design, words)
        elif section == "PINS":
            _pin(design, words)
        elif section == "NETS" and with_nets:
            _net(design, words)
        elif section == "SPECIALNETS":
            design.special_layers.update(_routed_layers(words))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(w) for w in words if _is_int(w)]
            for k in range(0, len(numbers) - 3, 4):
                x0, y0, x1, y1 = numbers[k:k + 4]
                design.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return design


def _is_int(word):
    return word.lstrip("-").isdigit()


def _component(design, words):
    component = Component(unescape(words[1]), words[2])
    k = 3
    while k < len(words):
        if words[k] == "+":
            option = words[k + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                component.status = option
                component.x, component.y = int(words[k + 3]), int(words[k + 4])
                component.orient = words[k + 6]
                k += 7
                continue
            if option == "HALO":
                start = k + 2
                if words[start] == "SOFT":
                    start += 1
                component.halo = tuple(int(w) for w in words[start:start + 4])
        k += 1
    design.components[component.name] = component


def _pin(design, words):
    pin = Pin(unescape(words[1]))
    k = 2
    while k < len(words):
        if words[k] == "+" and k + 1 < len(words):
            option = words[k + 1]
            if option == "NET":
                pin.net = unescape(words[k + 2])
            elif option == "DIRECTION":
                pin.direction = words[k + 2]
            elif option == "USE":
                pin.use = words[k + 2]
            elif option == "LAYER" and not pin.layer:
                pin.layer = words[k + 2]
                numbers = [int(w) for w in words[k + 3:k + 12] if _is_int(w)][:4]
                pin.rect = tuple(numbers)
            elif option in ("PLACED", "FIXED", "COVER") and pin.status == "UNPLACED":
                pin.status = option
                pin.x, pin.y = int(words[k + 3]), int(words[k + 4])
                pin.orient = words[k + 6]
        k += 1
    design.pins[pin.name] = pin


def _net(design, words):
    name = unescape(words[1])
    connections = []
    k = 2
    while k < len(words) and words[k] != "+":
        if words[k] == "(":
            first, second = words[k + 1], words[k + 2]
            if first == "PIN":
                connections.append((None, unescape(second)))
            else:
                connections.append((unescape(first), second))
            k += 4
            continue
        k += 1
    design.nets[name] = connections
    design.net_layers.update(_routed_layers(words[k:]))


def _routed_layers(words):
    layers = set()
    for k, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and not _is_int(words[k + 1]) \
                and words[k + 1] != "(":
            layers.add(words[k + 1])
    return layers


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def component_box(component, master, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def subtract_intervals(span, cuts):
    """Parts of span (low, high) that no cut covers."""
    pieces = [span]
    for low, high in sorted(cuts):
        kept = []
        for a, b in pieces:
            if high <= a or low >= b:
                kept.append((a, b))
                continue
            if low > a:
                kept.append((a, low))
            if high < b:
                kept.append((high, b))
        pieces = kept
    return pieces


_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def threshold_flavour(master_name):
    match = _VT.search(master_name)
    return match.group(1) if match else None
