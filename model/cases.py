# ============================================================================
# cases.py : writes the testbench case files into tests/cases
# ============================================================================

import argparse
import os
import random
import sys

from . import block as b
from .casefile import (CaseError, Command, Replay, check_text, compare,
                       run_lengths)
from .function import IDENTITY, WINDOWS
from .geometry import (ellipse, perspective, point_window, polygon,
                       random_curve, similarity, soft_curve, zigzag)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), "tests", "cases")

BUSY_MASK = b.COMMIT_PENDING | b.FLATTEN_BUSY | b.TABLE_WAITING
TABLE_READY = b.TABLE_WAITING


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.commands = []
        self.comments = {}
        self.expectations = []
        self.mark_count = 0

    def _add(self, stream, op, *args):
        command = Command(stream, op, args)
        self.commands.append(command)
        return command

    def note(self, text):
        self.comments.setdefault(len(self.commands), []).append(text)

    # register stream
    def write(self, addr, data):
        self._add("REG", "W", addr, data & 0xFFFFFFFF)

    def check(self, addr, mask=0xFFFFFFFF, expect=None):
        command = self._add("REG", "C", addr, 0, mask)
        if expect is not None:
            self.expectations.append((command, expect & mask))
        return command

    def poll(self, addr, mask, value):
        self._add("REG", "P", addr, mask, value)

    def reg_mark(self):
        self.mark_count += 1
        self._add("REG", "M", self.mark_count)
        return self.mark_count

    def reg_after(self, mark):
        self._add("REG", "A", mark)

    # video stream
    def line(self, count, sof=0, pace=1, checked=True, eol=True):
        op = "N" if not eol else ("L" if checked else "X")
        self._add("VID", op, count, sof, pace)

    def gap(self, cycles):
        if cycles:
            self._add("VID", "G", cycles)

    def vid_mark(self):
        self.mark_count += 1
        self._add("VID", "M", self.mark_count)
        return self.mark_count

    def vid_after(self, mark):
        self._add("VID", "A", mark)

    # fences
    def video_waits(self):
        """Video continues only after every register command so far."""
        self.vid_after(self.reg_mark())

    def registers_wait(self):
        """Registers continue only after every video command so far."""
        self.reg_after(self.vid_mark())

    def reset(self, core, cfg, cycles):
        self._add("RST", "RST", int(core), int(cfg), cycles)

    # register helpers
    def points(self, window, points):
        for i, (x, y) in enumerate(points):
            index = 24 * window + i
            self.write(b.POINT + 2 * index, x & 0xFFFFFF)
            self.write(b.POINT + 2 * index + 1, y & 0xFFFFFF)

    def curve(self, window, entries):
        for e, value in enumerate(entries):
            self.write(b.CURVE + 256 * window + e, value)

    def homography(self, window, coefficients, previous=IDENTITY):
        for k, value in enumerate(coefficients):
            if previous is None or value != previous[k]:
                self.write(b.HOMOGRAPHY + 16 * window + k, value)

    def commit(self, bits=b.COMMIT_POINTS | b.COMMIT_HOMOGRAPHY):
        self.write(b.COMMIT, bits)

    def commit_and_wait(self, bits=b.COMMIT_POINTS | b.COMMIT_HOMOGRAPHY):
        """Commit with no table waiting, then poll until its table waits."""
        self.commit(bits)
        self.poll(b.STATUS, BUSY_MASK, TABLE_READY)

    # video helpers
    def frame(self, counts, pace=1, gap=0, before_last=None, checked=True):
        """One frame of lines. before_last is called ahead of the last line,
        whose start is the frame boundary."""
        for i, count in enumerate(counts):
            if i == len(counts) - 1 and before_last is not None:
                before_last()
            self.line(count, sof=int(i == 0), pace=pace, checked=checked)
            self.gap(gap if callable(gap) is False else gap())

    # output
    def build(self):
        self._add("END", "END")
        first = Replay(self.commands, "REG").run()
        second = Replay(self.commands, "VID").run()
        problems = compare(self.commands, first, second)
        if problems:
            raise CaseError(f"{self.name}: " + "; ".join(problems))
        for command, value in self.expectations:
            got = first.reads[id(command)]
            if got != value:
                raise CaseError(f"{self.name}: read of {command.args[0]:x} "
                                f"gives {got:08x}, the case expects "
                                f"{value:08x}")
        lines = ["# generated by model/cases.py; do not edit",
                 f"# {self.name}: {self.title}"]
        for index, command in enumerate(self.commands):
            for text in self.comments.get(index, []):
                lines.append(f"# {text}")
            if command.stream == "REG" and command.op == "C":
                command.args[1] = first.reads[id(command)]
            lines.append(command.text())
            if command.stream == "VID" and command.op in ("L", "N"):
                for count, word in run_lengths(first.alphas[id(command)]):
                    lines.append(f"EXP {count:x} {word:012x}")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Shared set-up
# ----------------------------------------------------------------------------
def setup_windows(case, windows, frame_lines, curves=None):
    """Registers for windows {w: (points, homography, reach)}; curves of
    every listed window are written whole."""
    case.write(b.FRAME_LINES, frame_lines)
    enables = 0
    for w, (points, matrix, reach) in sorted(windows.items()):
        enables |= 1 << w
        case.write(b.REACH + w, reach)
        case.points(w, points)
        case.homography(w, matrix)
        case.curve(w, curves[w] if curves else soft_curve())
    case.write(b.CONTROL, enables)
    return enables


def start_video(case, frame_lines, count, pace=1, gap=0):
    """Frame 0 after the first table: its last line takes the table."""
    case.video_waits()
    case.frame([count] * frame_lines, pace=pace, gap=gap)


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", "sustained 3,840-pixel lines, four windows")
    frame_lines = 4
    width = 3840
    windows = {
        0: (ellipse(600, 2, 300), IDENTITY, 6),
        1: (ellipse(1500, -60, 220, 120), IDENTITY, 6),
        2: (ellipse(2500, 60, 420, 90, angle=0.3), IDENTITY, 5),
        3: (ellipse(3350, 3, 160, wobble=[1, .8, 1.1, .9, 1.2, .7, 1, .85]),
            IDENTITY, 4),
    }
    curves = {0: soft_curve(), 1: soft_curve(edge=3000, shape=0.5),
              2: soft_curve(edge=1024, inner_top=3500, shape=2.0),
              3: random_curve(random.Random(11))}
    case.note("set-up: curves, points and the first table")
    setup_windows(case, windows, frame_lines, curves)
    case.commit_and_wait()

    case.note("frame 0 takes the first table at its last line")
    case.video_waits()
    for i in range(frame_lines - 1):
        case.line(width, sof=int(i == 0), pace=0)
    case.line(1, pace=0, eol=False)
    case.registers_wait()
    case.line(width - 1, pace=0)

    case.note("new homographies while frame 1 runs, taken at its last line")
    moves = {0: similarity(1.05, 0.02, 20, -3, 600, 2),
             1: similarity(0.9, -0.05, -40, 25, 1500, -60),
             2: perspective(12, -8, 1e-6, 2e-5),
             3: similarity(1.1, 0.4, 0, 1.5, 3350, 3)}
    for w, matrix in moves.items():
        case.homography(w, matrix)
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    ready = case.reg_mark()
    for i in range(frame_lines):
        if i == frame_lines - 1:
            case.vid_after(ready)
        case.line(width, sof=int(i == 0), pace=0)

    case.note("frame 2 drawn with the new table")
    for i in range(frame_lines):
        case.line(width, sof=int(i == 0), pace=0)
    case.gap(64)
    case.registers_wait()
    case.check(b.STATUS, 0xFFFFFFFF, b.TABLE_ACTIVE | b.LINE_UNPREPARED)
    case.check(b.DROP_COUNT, 0xFFFF, 0)
    return case


# ----------------------------------------------------------------------------
# paced and gaps
# ----------------------------------------------------------------------------
def random_window(rng, width, frame_lines):
    cx = rng.uniform(-40, width + 40)
    cy = rng.uniform(-80, frame_lines + 80)
    rx = rng.uniform(15, 160)
    ry = rx * rng.uniform(0.4, 1.6)
    wobble = [rng.uniform(0.7, 1.3) for _ in range(8)]
    return ellipse(cx, cy, rx, ry, rng.uniform(0, 3.2), wobble), (cx, cy)


def random_motion(rng, centre):
    cx, cy = centre
    choice = rng.random()
    if choice < 0.6:
        return similarity(rng.uniform(0.8, 1.25), rng.uniform(-0.5, 0.5),
                          rng.uniform(-30, 30), rng.uniform(-20, 20), cx, cy)
    return perspective(rng.uniform(-20, 20), rng.uniform(-20, 20),
                       rng.uniform(-2e-4, 2e-4), rng.uniform(-2e-4, 2e-4),
                       rng.uniform(0.9, 1.1))


def random_run(name, title, seed, used, width, gaps):
    rng = random.Random(seed)
    case = Case(name, title)
    frame_lines = 3
    frames = 5
    windows, centres, curves = {}, {}, {}
    for w in used:
        points, centre = random_window(rng, width, frame_lines)
        windows[w] = (points, IDENTITY, rng.randrange(3, 9))
        centres[w] = centre
        curves[w] = random_curve(rng) if rng.random() < 0.5 \
            else soft_curve(edge=rng.randrange(500, 3500),
                            shape=rng.uniform(0.4, 2.5))

    def line_gap():
        extra = rng.randrange(0, 200) if gaps else 0
        return 700 - width + extra if width < 700 else extra

    case.note("set-up: curves, points and the first table")
    setup_windows(case, windows, frame_lines, curves)
    case.commit_and_wait()
    case.video_waits()
    current = {w: IDENTITY for w in used}
    ready = None
    for frame in range(frames):
        case.note(f"frame {frame}")
        for i in range(frame_lines):
            boundary = i == frame_lines - 1
            if boundary and ready is not None:
                case.vid_after(ready)
            case.line(width, sof=int(i == 0), pace=1)
            case.gap(line_gap())
        if frame == frames - 1:
            break

        # The next table is committed after this frame's boundary.
        case.registers_wait()
        for w in used:
            matrix = random_motion(rng, centres[w])
            case.homography(w, matrix, current[w])
            current[w] = matrix
        case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
        ready = case.reg_mark()
    case.gap(700)
    case.registers_wait()
    case.check(b.STATUS, b.STICKY_MASK)
    case.check(b.DROP_COUNT)
    return case


def case_paced():
    return random_run("paced", "random windows and homographies, paced",
                      101, (0, 1, 3), 320, gaps=False)


def case_gaps():
    return random_run("gaps", "random windows and homographies, gaps",
                      202, (1, 2, 3), 288, gaps=True)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CASES = {
    "workload": case_workload,
    "paced": case_paced,
    "gaps": case_gaps,
}


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("names", nargs="*", help="cases to write (all)")
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        text = CASES[name]().build()
        problems = check_text(text)
        if problems:
            raise CaseError(f"{name}: " + "; ".join(problems))
        path = os.path.join(args.out, name + ".case")
        with open(path, "w") as handle:
            handle.write(text)
        pixels = sum(int(line.split()[1], 16) for line in text.splitlines()
                     if line.startswith("EXP"))
        writes = sum(line.startswith("REG W") for line in text.splitlines())
        print(f"{path}: {len(text.splitlines())} lines, {writes} writes, "
              f"{pixels} checked pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
