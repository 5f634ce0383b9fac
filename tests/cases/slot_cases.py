#!/usr/bin/env python3
# ============================================================================
# slot_cases.py : cases that place chords in chosen evaluator slots
# ============================================================================
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import block as b  # noqa: E402
from model import cases  # noqa: E402
from model.cases import Case, begin, status_check  # noqa: E402
from model.casefile import CaseError, check_text  # noqa: E402
from model.function import (IDENTITY, curve_entry, flatten, schedule,
                            vertex_from_pixels)  # noqa: E402
from model.geometry import polygon  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent


# ----------------------------------------------------------------------------
# Curves
# ----------------------------------------------------------------------------
# Entries alternate between the steepest rise and fall that stay within 0
# and 4095, so that every step of the curve position changes the alpha. The
# outer half is shifted by one entry, so that the inside parity shows too.
def steep_curve():
    rise = curve_entry(0x1000, 0x7FFF)
    fall = curve_entry(0x8F00, -0x7FFF)
    inner = [rise if i % 2 == 0 else fall for i in range(128)]
    return inner + inner[1:] + inner[:1]


# ----------------------------------------------------------------------------
# slots
# ----------------------------------------------------------------------------
# Window 0 fills slots 0 to 60 in record order. Its spans are arches that
# meet in cusps 400 to 700 px above the lines, so a pixel below a cusp lies
# beyond the end of both chords there, hundreds of pixels away. Window 1 follows in slots 61 to 78. Its span 1 is a flat
# edge 600 px above the lines, whose chords 0 to 3 (slots 62 to 65) are
# each the nearest for the pixels below them, 512 px and more away.
# Chord 1 of its span 2 (slot 71) crosses every line at x = -700, to the
# left of every pixel, so every pixel's parity of window 1 counts it.
SLOT_WIDTH = 700
SLOT_LINES = 3
CUSP_X = (0, 117, 233, 350, 467, 583, 700, 350)
CUSP_HEIGHTS = (500, 450, 600, 400, 700, 500, 550, 950)
ARCH_LIFT = 300


def arches(corners, lift):
    """Eight cubic spans through eight corners, each raised by lift
    pixels between them, so that every corner is a downward cusp."""
    control = []
    for s in range(8):
        x0, y0 = corners[s]
        x3, y3 = corners[(s + 1) % 8]
        dx = (x3 - x0) / 3
        for x, y in ((x0, y0), (x0 + dx, y0 - lift), (x3 - dx, y3 - lift)):
            control.append((vertex_from_pixels(x), vertex_from_pixels(y)))
    return control


def slot_windows():
    cusps = [(x, -h) for x, h in zip(CUSP_X, CUSP_HEIGHTS)]
    edge = [(700, -4200), (700, -600), (-700, -600), (-700, 4200),
            (1500, 4300), (1500, 2000), (1500, -2000), (1500, -4300)]
    return {0: (arches(cusps, ARCH_LIFT), IDENTITY, 10),
            1: (polygon(edge), IDENTITY, 10)}


def case_slots():
    case = Case("slots", "far chords in chosen slots, a crossing in slot 71")
    curves = {0: steep_curve(), 1: steep_curve()}
    case.note("window 0: cusps 400 to 700 px above the lines; window 1: a "
              "flat edge 600 px above them and a crossing chord in slot 71")
    begin(case, slot_windows(), SLOT_LINES, curves, pace=0)
    case.note("frame 1, gap-free lines")
    for line in range(SLOT_LINES):
        case.line(SLOT_WIDTH, sof=int(line == 0), pace=0)
    case.gap(64)
    status_check(case, b.LINE_UNPREPARED)
    return case


def slot_map(windows, line):
    """Slots of a line as (slot, window, record, crossing)."""
    points = [None] * b.POINTS
    homographies = [IDENTITY] * b.WINDOWS
    enables = 0
    reaches = [b.RESET_REACH] * b.WINDOWS
    for w, (outline, matrix, reach) in windows.items():
        points[24 * w:24 * w + 24] = outline
        homographies[w] = matrix
        enables |= 1 << w
        reaches[w] = reach
    for w in range(b.WINDOWS):
        if points[24 * w] is None:
            points[24 * w:24 * w + 24] = [(0, 0)] * 24
    table = flatten(points, homographies)
    plan = schedule(table, enables, reaches, line)
    return [(k, s.window, s.record, s.crossing) for k, s in enumerate(plan.slots)]


SLOT_CASES = {"slots": case_slots}


def main(argv):
    parser = argparse.ArgumentParser(prog="slot_cases.py")
    parser.add_argument("names", nargs="*", help="cases to write (all)")
    parser.add_argument("--out", default=str(CASE_DIR))
    parser.add_argument("--map", action="store_true",
                        help="print the slots of each line instead")
    args = parser.parse_args(argv)
    names = args.names or list(SLOT_CASES)
    cases.CASES.update(SLOT_CASES)
    if args.map:
        for line in range(SLOT_LINES):
            print(line, slot_map(slot_windows(), line))
        return 0
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        text = cases.generate(name).replace(
            "# generated by model/cases.py;",
            "# generated by tests/cases/slot_cases.py;", 1)
        problems = check_text(text)
        if problems:
            raise CaseError(f"{name}: " + "; ".join(problems))
        path = os.path.join(args.out, name + ".case")
        with open(path, "w") as handle:
            handle.write(text)
        pixels = sum(int(line.split()[1], 16) for line in text.splitlines()
                     if line.startswith("EXP"))
        print(f"{path}: {len(text.splitlines())} lines, {pixels} checked pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
