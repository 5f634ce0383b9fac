# ============================================================================
# cases.py : writes the testbench case files into tests/cases
# ============================================================================

import argparse
import math
import os
import random
import sys

from . import block as b
from .casefile import (CaseError, Command, Replay, check_text, compare,
                       run_lengths)
from .function import IDENTITY
from .geometry import (ellipse, perspective, polygon,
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
        for number, command in enumerate(self.commands, 1):
            command.line = number
        first = Replay(self.commands, "REG").run()
        second = Replay(self.commands, "VID").run()
        problems = compare(self.commands, first, second)
        if problems:
            raise CaseError(f"{self.name}: " + "; ".join(problems))
        for command, value in self.expectations:
            got = first.reads[id(command)]
            if got != value:
                raise CaseError(f"{self.name}: line {command.line}: read of "
                                f"{command.args[0]:x} "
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
# Directed cases
# ----------------------------------------------------------------------------
SHORT = 256
SHORT_GAP = 450
STICKY = b.STICKY_MASK


def plain_line(case, sof=0, pace=1, count=SHORT, gap=SHORT_GAP):
    case.line(count, sof=sof, pace=pace)
    case.gap(gap)


def plain_frame(case, lines, pace=1, ready=None):
    """A frame of short lines; ready is a register mark that the last line,
    the frame boundary, waits for."""
    for i in range(lines):
        if i == lines - 1 and ready is not None:
            case.vid_after(ready)
        plain_line(case, sof=int(i == 0), pace=pace)


def begin(case, windows, frame_lines, curves=None):
    """Set-up, first table, and frame 0, which takes it."""
    case.note("set-up: curves, points and the first table")
    setup_windows(case, windows, frame_lines, curves)
    case.commit_and_wait()
    case.video_waits()
    case.note("frame 0 takes the first table at its last line")
    plain_frame(case, frame_lines)


def status_check(case, expect, clear=True):
    """Registers wait for the video so far, check and clear STATUS, and
    the video waits for that."""
    case.registers_wait()
    case.check(b.STATUS, STICKY, expect)
    if clear:
        case.write(b.STATUS, STICKY)
    case.video_waits()


def reset_fenced(case, core, cfg, cycles):
    case.gap(64)
    case.registers_wait()
    case.video_waits()
    case.reset(core, cfg, cycles)


# ----------------------------------------------------------------------------
# frames
# ----------------------------------------------------------------------------
def case_frames():
    case = Case("frames", "short and long frames, line 0, off lines")
    lines = 4
    windows = {0: (ellipse(100, 2, 60), IDENTITY, 5),
               2: (ellipse(190, -20, 50, 30, angle=0.5), IDENTITY, 4),
               1: (ellipse(128, 1030, 70, 40), IDENTITY, 6)}
    begin(case, windows, lines)
    status_check(case, b.LINE_UNPREPARED)

    case.note("frame 1 drawn, line 0 included")
    plain_frame(case, lines)
    status_check(case, 0)

    case.note("start of frame at a line start after two lines: SOF_EARLY")
    plain_line(case, sof=1)
    plain_line(case)
    plain_frame(case, lines)
    status_check(case, b.SOF_EARLY)

    case.note("start of frame in mid-line after 100 pixels of line 2")
    plain_line(case, sof=1)
    plain_line(case)
    case.line(100, pace=1, eol=False)
    case.line(SHORT, sof=1, pace=1)
    case.gap(SHORT_GAP)
    for i in range(1, lines):
        plain_line(case)
    status_check(case, b.SOF_EARLY)

    case.note("long frame: two lines past FRAME_LINES, then line 0 drawn")
    plain_frame(case, lines)
    plain_line(case)
    plain_line(case)
    status_check(case, b.LINE_EXTRA)
    plain_frame(case, lines)
    status_check(case, 0)

    case.note("a 16-pixel line leaves the next line unprepared")
    plain_line(case, sof=1)
    case.line(16, pace=0)
    plain_line(case)
    plain_line(case)
    status_check(case, b.LINE_UNPREPARED)

    case.note("FRAME_LINES set to 3 after line 0 of a frame")
    plain_line(case, sof=1)
    case.registers_wait()
    case.write(b.FRAME_LINES, 3)
    case.video_waits()
    plain_line(case)
    plain_line(case)
    plain_frame(case, 3)
    status_check(case, 0)

    case.note("line 1030: 1,028 two-pixel lines, then a full line")
    case.write(b.FRAME_LINES, 2000)
    case.video_waits()
    plain_line(case, sof=1)
    for _ in range(1028):
        case.line(2, pace=0)
    plain_line(case)
    plain_line(case)
    plain_line(case)
    status_check(case, b.LINE_UNPREPARED, clear=False)
    case.check(b.STATUS, 0xFFFFFFFF, b.TABLE_ACTIVE | b.LINE_UNPREPARED)
    return case


# ----------------------------------------------------------------------------
# overflow
# ----------------------------------------------------------------------------
def case_overflow():
    case = Case("overflow", "more segments in reach or crossing than slots")
    lines = 4
    centres = (110, 190, 270, 350)
    windows = {w: (ellipse(x, 102, 100), IDENTITY, 7)
               for w, x in enumerate(centres)}
    curves = {w: soft_curve(edge=2048, shape=0.7) for w in range(4)}
    begin(case, windows, lines, curves)
    status_check(case, b.LINE_UNPREPARED | b.SLOT_DROP)
    case.write(b.DROP_COUNT, 0)

    case.note("four circles of radius 100 px, reach 128 px, about 101 px "
              "below the lines")
    plain_frame(case, lines)
    plain_frame(case, lines)
    plain_line(case, sof=1)
    status_check(case, b.SLOT_DROP)
    case.check(b.DROP_COUNT, 0xFFFF, 2 * lines + 1)
    case.write(b.DROP_COUNT, 0)
    case.check(b.DROP_COUNT, 0xFFFF, 0)

    case.note("four outlines crossing line 2 24 times each")
    for w in range(4):
        case.points(w, zigzag(20 + 30 * w, 440 - 20 * w, 2 + 0.3 * w,
                              4 + w))
    case.write(b.REACH + 3, 3)
    case.commit_and_wait()
    ready = case.reg_mark()
    for i in range(1, lines):
        if i == lines - 1:
            case.vid_after(ready)
        plain_line(case)
    plain_frame(case, lines)
    plain_line(case, sof=1)
    status_check(case, b.SLOT_DROP | b.CROSS_DROP)
    case.check(b.DROP_COUNT, 0xFFFF)
    return case


# ----------------------------------------------------------------------------
# curves
# ----------------------------------------------------------------------------
def case_curves():
    case = Case("curves", "curve rewrites during gap-free lines")
    lines = 4
    width = 700
    windows = {0: (ellipse(250, 2, 150), IDENTITY, 6),
               3: (ellipse(520, 30, 90, 60), IDENTITY, 5)}
    curves = {0: soft_curve(), 3: soft_curve(edge=1500, shape=1.5)}
    rng = random.Random(7)
    begin(case, windows, lines, curves)
    status_check(case, b.LINE_UNPREPARED)

    def rewrite(window, entries):
        for e in entries:
            value = random_curve(rng)[e]
            case.write(b.CURVE + 256 * window + e, value)

    case.note("each rewrite is issued once a gap-free line has begun and "
              "lands after it; the next line starts after the last ack")
    plan = [(0, range(128, 140)), (0, range(0, 12)), (3, range(128, 136)),
            (0, range(250, 256)), (3, range(0, 256, 16)),
            (0, range(140, 200, 3)), (3, range(130, 160, 2))]
    step = 0
    for frame in range(3):
        for i in range(lines):
            if step < len(plan):
                started = case.vid_mark()
                case.line(width, sof=int(i == 0), pace=0)
                case.reg_after(started)
                rewrite(*plan[step])
                step += 1
                case.video_waits()
            else:
                case.line(width, sof=int(i == 0), pace=0)
    case.gap(64)
    status_check(case, 0)
    return case


# ----------------------------------------------------------------------------
# commits
# ----------------------------------------------------------------------------
def case_commits():
    case = Case("commits", "commit ordering, deferral and enables")
    lines = 3
    base = {0: ellipse(90, 2, 50), 1: ellipse(230, 4, 40, 70),
            2: ellipse(180, 0, 30)}
    windows = {0: (base[0], IDENTITY, 5), 1: (base[1], IDENTITY, 4)}
    begin(case, windows, lines)
    case.curve(2, soft_curve(edge=3000))
    status_check(case, b.LINE_UNPREPARED)

    def table_then_frame(bits, before_commit=None):
        case.registers_wait()
        if before_commit:
            before_commit()
        case.commit_and_wait(bits)
        plain_frame(case, lines, ready=case.reg_mark())

    case.note("two POINTS commits editing different points")
    plain_frame(case, lines)

    def move(window, index, dx, dy):
        x, y = base[window][index]
        base[window][index] = (x + dx * 256, y + dy * 256)
        i = 24 * window + index
        case.write(b.POINT + 2 * i, base[window][index][0] & 0xFFFFFF)
        case.write(b.POINT + 2 * i + 1, base[window][index][1] & 0xFFFFFF)

    table_then_frame(b.COMMIT_POINTS, lambda: move(0, 3, 20, -6))
    table_then_frame(b.COMMIT_POINTS, lambda: move(0, 15, -25, 4))
    plain_frame(case, lines)

    case.note("points written across two HOMOGRAPHY commits, then POINTS")
    table_then_frame(b.COMMIT_HOMOGRAPHY, lambda: (
        move(1, 0, 15, 0),
        case.homography(0, similarity(1.1, 0.1, 5, 0, 90, 2))))
    table_then_frame(b.COMMIT_HOMOGRAPHY, lambda: (
        move(1, 6, 0, -30),
        case.homography(1, similarity(0.9, 0, 0, 0, 230, 4))))
    table_then_frame(b.COMMIT_POINTS, lambda: move(1, 12, -10, 10))

    case.note("a point written at once after a POINTS commit waits for the "
              "pass and is in the shadow bank for the next commit")
    case.registers_wait()
    move(0, 21, 8, 8)
    case.commit(b.COMMIT_POINTS)
    move(0, 9, -8, 0)
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
    plain_frame(case, lines, ready=case.reg_mark())
    table_then_frame(b.COMMIT_POINTS)

    case.note("commit while a table waits: pending, writes rejected")
    case.registers_wait()
    case.write(b.STATUS, STICKY)
    case.homography(0, similarity(1.0, 0, -12, 0))
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    case.homography(0, similarity(1.0, 0, 12, 1))
    case.commit(b.COMMIT_HOMOGRAPHY)
    case.check(b.STATUS, 0xFFFFFFFF, b.COMMIT_PENDING | b.TABLE_WAITING
               | b.TABLE_ACTIVE)
    case.write(b.CONTROL, 0x7)
    case.write(b.REACH + 1, 9)
    case.write(b.HOMOGRAPHY + 2, 0x7FFFFFFF)
    case.points(2, base[2])
    case.check(b.STATUS, 0xFFFFFFFF, b.WRITE_REJECTED | b.COMMIT_PENDING
               | b.TABLE_WAITING | b.TABLE_ACTIVE)
    case.check(b.CONTROL, 0xFFFFFFFF, 0x3)
    case.check(b.REACH + 1, 0xFFFFFFFF, 4)
    case.check(b.HOMOGRAPHY + 2, 0xFFFFFFFF, 12 << 20)
    case.video_waits()
    plain_frame(case, lines)
    case.registers_wait()
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
    case.check(b.STATUS, STICKY, b.WRITE_REJECTED)
    plain_frame(case, lines, ready=case.reg_mark())

    case.note("window 2 enabled in mid-frame with its outline: both appear "
              "with the next table")
    case.registers_wait()
    case.write(b.STATUS, STICKY)
    plain_line(case, sof=1)
    case.registers_wait()
    case.points(2, base[2])
    case.write(b.REACH + 2, 4)
    case.write(b.CONTROL, 0x5)
    case.video_waits()
    plain_line(case)
    plain_line(case)
    plain_frame(case, lines)
    table_then_frame(b.COMMIT_POINTS)
    case.note("window 0 disabled in mid-frame, taking effect a frame later")
    plain_line(case, sof=1)
    case.registers_wait()
    case.write(b.CONTROL, 0x6)
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    ready = case.reg_mark()
    plain_line(case)
    case.vid_after(ready)
    plain_line(case)
    plain_frame(case, lines)
    status_check(case, 0)
    return case


# ----------------------------------------------------------------------------
# far
# ----------------------------------------------------------------------------
def case_far():
    case = Case("far", "far pixels, off-screen windows, W <= 0, point chords")
    lines = 4
    behind = perspective(0, 0, 1.0 / 240, 0)
    windows = {
        0: (ellipse(-1250, -1250, 450, 25, angle=math.pi / 4), IDENTITY,
            10),
        1: (ellipse(-2100, 2, 300, 60), IDENTITY, 2),
        2: (ellipse(-150, 1, 300, 80), behind, 4),
        3: (polygon([(150, 2), (150, 2), (170, -6), (190, 2), (190, 2),
                     (190, 9), (170, 9), (150, 9)]), IDENTITY, 1),
    }
    curves = {0: random_curve(random.Random(1)),
              1: soft_curve(edge=2000, outer_bottom=900),
              2: soft_curve(), 3: soft_curve(edge=3000)}
    begin(case, windows, lines, curves)
    plain_frame(case, lines)
    plain_frame(case, lines)
    status_check(case, b.LINE_UNPREPARED)

    case.note("window 0 moved 300 px further away along the diagonal")
    case.registers_wait()
    case.homography(0, similarity(1, 0, -300, -300))
    case.homography(3, similarity(1, 0, 0, 400))
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    ready = case.reg_mark()
    plain_frame(case, lines, ready=ready)
    plain_frame(case, lines)
    status_check(case, 0)
    return case


# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------
RESET_WINDOWS = {0: (ellipse(120, 2, 70), IDENTITY, 5),
                 2: (ellipse(200, 40, 60, 45), IDENTITY, 4)}


def case_reset(name, core, cfg, cycles):
    case = Case(name, f"reset with rst_core_n {'asserted' if core else 'high'}"
                f" and rst_cfg_n {'asserted' if cfg else 'high'}")
    lines = 3
    begin(case, RESET_WINDOWS, lines)
    plain_frame(case, lines)

    case.note("mid-frame, with a table waiting and a commit pending")
    plain_line(case, sof=1)
    case.registers_wait()
    case.homography(0, similarity(1.0, 0, 30, 0))
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    case.commit(b.COMMIT_HOMOGRAPHY)
    reset_fenced(case, core, cfg, cycles)

    if core:
        case.note("after the core reset: registers at reset values, no "
                  "table, every alpha 0")
        case.check(b.STATUS, 0xFFFFFFFF, 0)
        case.check(b.FRAME_LINES, 0xFFFFFFFF, 2160)
        case.check(b.CONTROL, 0xFFFFFFFF, 0)
        case.check(b.HOMOGRAPHY + 0, 0xFFFFFFFF, 0x00100000)
        case.write(b.FRAME_LINES, lines)
        case.video_waits()
        plain_line(case)
        plain_frame(case, lines)
        plain_frame(case, lines)
        case.note("new set-up without curves, which the reset keeps")
        case.registers_wait()
        for w, (points, matrix, reach) in RESET_WINDOWS.items():
            case.write(b.REACH + w, reach)
            case.points(w, points)
        case.write(b.CONTROL, 0x5)
        case.commit_and_wait()
        plain_frame(case, lines, ready=case.reg_mark())
        plain_frame(case, lines)
        status_check(case, b.LINE_UNPREPARED)
    else:
        case.note("after the register-port reset: the core state is kept")
        case.check(b.STATUS, 0xFFFFFFFF, b.COMMIT_PENDING | b.TABLE_WAITING
                   | b.TABLE_ACTIVE | b.LINE_UNPREPARED)
        case.check(b.FRAME_LINES, 0xFFFFFFFF, lines)
        case.check(b.CONTROL, 0xFFFFFFFF, 0x5)
        case.video_waits()
        plain_line(case)
        plain_line(case)
        case.registers_wait()
        case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
        plain_frame(case, lines, ready=case.reg_mark())
        plain_frame(case, lines)
        status_check(case, b.LINE_UNPREPARED)
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CASES = {
    "workload": case_workload,
    "paced": case_paced,
    "gaps": case_gaps,
    "frames": case_frames,
    "overflow": case_overflow,
    "curves": case_curves,
    "commits": case_commits,
    "far": case_far,
    "reset_core": lambda: case_reset("reset_core", 1, 0, 40),
    "reset_cfg": lambda: case_reset("reset_cfg", 0, 1, 6),
    "reset_both": lambda: case_reset("reset_both", 1, 1, 40),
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
