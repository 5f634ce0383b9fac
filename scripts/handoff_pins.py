#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py : pins and size of an abstract against another
# ============================================================================

import argparse
import pathlib
import sys
from collections import Counter

SHOWN_FAULTS = 40


class Unread(Exception):
    """A line or file that the reader cannot take in."""


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
class Abstract:
    """The parts of a LEF abstract that an integrator's tools read."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.vias = {}
        self.macros = {}
        self.ended = False
        self.lines = self.numbered_lines(path)
        self.position = 0
        self.read()

    @staticmethod
    def numbered_lines(path):
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unread(f"{path} unread ({type(error).__name__}: {error})")
        if not text.strip():
            raise Unread(f"{path} is empty")
        lines = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if words:
                lines.append((number, words))
        return lines

    def fault(self, number, text):
        raise Unread(f"{self.path}:{number}: {text}")

    def next_line(self, context):
        if self.position >= len(self.lines):
            raise Unread(f"{self.path}: file ends inside {context}")
        line = self.lines[self.position]
        self.position += 1
        return line

    def statement(self, number, words, context):
        """Words of one statement up to its semicolon, across lines if need be."""
        words = list(words)
        while words[-1] != ";" and not words[-1].endswith(";"):
            number, more = self.next_line(context)
            words += more
        if words[-1] != ";":
            words[-1] = words[-1][:-1]
            words.append(";")
        if words.count(";") != 1:
            self.fault(number, f"more than one statement on a line in {context}")
        return words[:-1]

    def microns(self, number, text):
        if self.dbu is None:
            self.fault(number, "a coordinate before UNITS DATABASE MICRONS")
        try:
            return round(float(text) * self.dbu)
        except ValueError:
            self.fault(number, f"unread coordinate {text!r}")

    # Top level
    def read(self):
        while self.position < len(self.lines):
            number, words = self.next_line("the library")
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement(number, words, key)
            elif key == "UNITS" and len(words) == 1:
                self.read_units()
            elif key == "VIA" and len(words) in (2, 3):
                self.vias[words[1]] = self.read_block(words[1], f"VIA {words[1]}")
            elif key == "MACRO" and len(words) == 2:
                if words[1] in self.macros:
                    self.fault(number, f"MACRO {words[1]} given twice")
                self.macros[words[1]] = self.read_macro(words[1])
            elif words == ["END", "LIBRARY"]:
                self.ended = True
                if self.position != len(self.lines):
                    self.fault(self.lines[self.position][0], "text after END LIBRARY")
            else:
                self.fault(number, f"unread line {' '.join(words)!r}")
        if not self.ended:
            raise Unread(f"{self.path}: file ends without END LIBRARY")

    def read_units(self):
        while True:
            number, words = self.next_line("UNITS")
            if words == ["END", "UNITS"]:
                break
            words = self.statement(number, words, "UNITS")
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                self.dbu = int(words[2])
        if not self.dbu:
            raise Unread(f"{self.path}: UNITS gives no DATABASE MICRONS")

    def read_block(self, name, context):
        """Statements of a block that ends with END NAME, as word tuples."""
        body = []
        while True:
            number, words = self.next_line(context)
            if words == ["END", name]:
                return tuple(body)
            body.append(tuple(self.statement(number, words, context)))

    # Macro
    def read_macro(self, name):
        macro = {"attributes": {}, "pins": {}, "order": [], "obstructions": None}
        context = f"MACRO {name}"
        while True:
            number, words = self.next_line(context)
            key = words[0]
            if words == ["END", name]:
                return macro
            if key == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    self.fault(number, f"PIN {words[1]} given twice")
                macro["pins"][words[1]] = self.read_pin(words[1])
                macro["order"].append(words[1])
            elif words == ["OBS"]:
                macro["obstructions"] = self.read_shapes("OBS of " + name)
            elif key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                words = self.statement(number, words, context)
                if key in macro["attributes"]:
                    self.fault(number, f"{key} given twice in {context}")
                macro["attributes"][key] = self.macro_attribute(number, words)
            else:
                self.fault(number, f"unread line in {context}: {' '.join(words)!r}")

    def macro_attribute(self, number, words):
        key = words[0]
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                self.fault(number, f"unread SIZE {' '.join(words)!r}")
            return (self.microns(number, words[1]), self.microns(number, words[3]))
        if key == "ORIGIN":
            if len(words) != 3:
                self.fault(number, f"unread ORIGIN {' '.join(words)!r}")
            return (self.microns(number, words[1]), self.microns(number, words[2]))
        return tuple(words[1:])

    # Pin
    def read_pin(self, name):
        pin = {"attributes": {}, "ports": []}
        context = f"PIN {name}"
        while True:
            number, words = self.next_line(context)
            key = words[0]
            if words == ["END", name]:
                return pin
            if words == ["PORT"]:
                pin["ports"].append(self.read_shapes(f"PORT of PIN {name}"))
            elif key in ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                         "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
                words = self.statement(number, words, context)
                pin["attributes"].setdefault(key, []).append(tuple(words[1:]))
            else:
                self.fault(number, f"unread line in {context}: {' '.join(words)!r}")

    def read_shapes(self, context):
        """Shapes of a PORT or OBS block, as a counter of shape tuples."""
        shapes = Counter()
        layer = None
        while True:
            number, words = self.next_line(context)
            if words == ["END"]:
                return shapes
            words = self.statement(number, words, context)
            key = words[0]
            mask = None
            if len(words) > 2 and words[1] == "MASK":
                mask = words[2]
                words = [key] + words[3:]
            if key == "LAYER" and len(words) >= 2:
                layer = tuple(words[1:])
            elif key == "CLASS" and len(words) == 2:
                shapes[("CLASS", words[1])] += 1
            elif key == "RECT" and len(words) == 5:
                if layer is None:
                    self.fault(number, f"RECT before any LAYER in {context}")
                x1, y1, x2, y2 = (self.microns(number, value) for value in words[1:])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                shapes[("RECT", layer, mask, box)] += 1
            elif key == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1:
                if layer is None:
                    self.fault(number, f"POLYGON before any LAYER in {context}")
                points = tuple(self.microns(number, value) for value in words[1:])
                shapes[("POLYGON", layer, mask, points)] += 1
            elif key == "VIA" and len(words) == 4:
                point = (self.microns(number, words[1]), self.microns(number, words[2]))
                shapes[("VIA", words[3], mask, point)] += 1
            else:
                self.fault(number, f"unread statement in {context}: {' '.join(words)!r}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def layers(pin):
    return sorted({shape[1][0] for port in pin["ports"] for shape in port if shape[0] in ("RECT", "POLYGON")})


def port_key(port):
    return sorted(port.items(), key=repr)


def shape_text(shape, dbu):
    """One shape in the abstract's own terms, in um."""
    kind = shape[0]
    if kind == "CLASS":
        return f"CLASS {shape[1]}"
    if kind == "VIA":
        x, y = shape[3]
        return f"VIA {shape[1]} at {x / dbu:g} {y / dbu:g}"
    values = " ".join(f"{value / dbu:g}" for value in shape[3])
    return f"{kind} {' '.join(shape[1])} {values}"


def pair_text(values, dbu):
    return f"{values[0] / dbu:g} x {values[1] / dbu:g} um" if values else "none"


def shape_difference(before, after, dbu_before, dbu_after):
    """Counts of two shape sets and their first lost and new shapes, as text."""
    lost = sorted(before - after, key=repr)
    added = sorted(after - before, key=repr)
    text = (f"{sum(before.values())} in the reference, {sum(after.values())} here, "
            f"{sum((before - after).values())} lost, {sum((after - before).values())} new")
    if lost:
        text += f"; first lost {shape_text(lost[0], dbu_before)}"
    if added:
        text += f"; first new {shape_text(added[0], dbu_after)}"
    return text


def compare(reference, candidate, macro_name, keep=()):
    faults = []
    notes = []
    counts = Counter()

    macros = []
    for abstract in (reference, candidate):
        if macro_name not in abstract.macros:
            faults.append(f"{abstract.path} has no MACRO {macro_name}")
        macros.append(abstract.macros.get(macro_name))
    if None in macros:
        return faults, notes, counts
    old, new = macros

    # Macro
    for key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        before = old["attributes"].get(key)
        after = new["attributes"].get(key)
        if key == "SIZE" and before is None:
            faults.append(f"{reference.path} gives no SIZE for {macro_name}")
        elif before != after and key in ("SIZE", "ORIGIN"):
            faults.append(f"macro {key.lower()} differs ({pair_text(before, reference.dbu)} "
                          f"against {pair_text(after, candidate.dbu)})")
        elif before != after:
            faults.append(f"macro {key.lower()} differs ({before} against {after})")

    # Pins
    old_names = set(old["pins"])
    new_names = set(new["pins"])
    for name in sorted(old_names - new_names):
        faults.append(f"pin {name}: missing")
    for name in sorted(new_names - old_names):
        faults.append(f"pin {name}: not in the reference")
    used_vias = set()
    for name in sorted(old_names & new_names):
        before = old["pins"][name]
        after = new["pins"][name]
        counts["pins"] += 1
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                faults.append(f"pin {name}: {key.lower()} differs "
                              f"({before['attributes'].get(key)} against {after['attributes'].get(key)})")
        for key in ("DIRECTION", "USE"):
            if key not in before["attributes"]:
                faults.append(f"pin {name}: no {key} in the reference")
        if not before["ports"]:
            faults.append(f"pin {name}: no PORT in the reference")
        if layers(before) != layers(after):
            faults.append(f"pin {name}: layers differ ({' '.join(layers(before))} against {' '.join(layers(after))})")
        old_shapes = sum(before["ports"], Counter())
        new_shapes = sum(after["ports"], Counter())
        counts["shapes"] += sum(old_shapes.values())
        if sorted(map(port_key, before["ports"])) != sorted(map(port_key, after["ports"])):
            lost = sorted(old_shapes - new_shapes, key=repr)
            added = sorted(new_shapes - old_shapes, key=repr)
            text = (f"pin {name}: shapes differ ({sum(old_shapes.values())} in the reference, "
                    f"{sum(new_shapes.values())} here, {sum((old_shapes - new_shapes).values())} lost, "
                    f"{sum((new_shapes - old_shapes).values())} new, "
                    f"{len(before['ports'])} and {len(after['ports'])} ports)")
            if lost:
                text += f"; first lost {shape_text(lost[0], reference.dbu)}"
            if added:
                text += f"; first new {shape_text(added[0], candidate.dbu)}"
            faults.append(text)
        for shapes in (old_shapes, new_shapes):
            used_vias.update(shape[1] for shape in shapes if shape[0] == "VIA")

    # Vias that the pins place, by their definitions
    for via in sorted(used_vias):
        defined = [via in abstract.vias for abstract in (reference, candidate)]
        if defined == [True, True]:
            counts["vias"] += 1
            if reference.vias[via] != candidate.vias[via]:
                faults.append(f"via {via}: definition differs")
        elif defined == [True, False] or defined == [False, True]:
            where = reference.path if defined[0] else candidate.path
            faults.append(f"via {via}: defined only in {where}")

    # Obstructions, where the level must keep them
    if "obstructions" in keep:
        before = old["obstructions"] or Counter()
        after = new["obstructions"] or Counter()
        counts["obstructions"] += sum(before.values())
        if old["obstructions"] is None:
            faults.append(f"{reference.path} gives no OBS for {macro_name}")
        elif before != after:
            faults.append("obstructions differ (" + shape_difference(before, after, reference.dbu, candidate.dbu) + ")")

    # Information only
    notes.append("pin order: " + ("same" if old["order"] == new["order"] else "differs (not judged)"))
    if "obstructions" not in keep:
        notes.append("obstructions: " + ("same" if old["obstructions"] == new["obstructions"] else "differ (not judged)"))
    return faults, notes, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path, help="abstract whose pins must be kept")
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="abstract under check")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--level", required=True, help="level under check, which names the verdict")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--keep", action="append", default=[], choices=["obstructions"],
                        help="a further part of the abstract that must not change")
    args = parser.parse_args()

    faults = []
    notes = []
    counts = Counter()
    abstracts = []
    for path in (args.reference, args.lef):
        try:
            abstracts.append(Abstract(path))
        except Unread as error:
            faults.append(str(error))
    if len(abstracts) == 2:
        faults, notes, counts = compare(*abstracts, args.macro, args.keep)
        if not counts["pins"] and not faults:
            faults.append("no pin compared")

    lines = [f"Pins of {args.macro} in {args.lef} against {args.reference}"]
    if len(abstracts) == 2 and args.macro in abstracts[0].macros:
        width, height = abstracts[0].macros[args.macro]["attributes"].get("SIZE", (0, 0))
        dbu = abstracts[0].dbu
        lines.append(f"reference size   {width / dbu:g} x {height / dbu:g} um")
    lines.append(f"pins compared    {counts['pins']}")
    lines.append(f"shapes compared  {counts['shapes']}")
    lines.append(f"vias compared    {counts['vias']}")
    if "obstructions" in args.keep:
        lines.append(f"obstructions     {counts['obstructions']} shapes compared")
    lines += notes
    for reason in faults[:SHOWN_FAULTS]:
        lines.append(f"  fault: {reason}")
    if len(faults) > SHOWN_FAULTS:
        lines.append(f"  and {len(faults) - SHOWN_FAULTS} more faults")
    if faults:
        lines.append(f"handoff pins {args.level}: FAIL ({len(faults)} faults)")
    else:
        kept = ", the macro's size and its obstructions" if "obstructions" in args.keep else " and the macro's size"
        lines.append(f"handoff pins {args.level}: pass ({counts['pins']} pins{kept} unchanged)")

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
