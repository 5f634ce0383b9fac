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
from .geometry import (ellipse, perspective, polygon,
                       random_curve, similarity, soft_curve, zigzag)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), "tests", "cases")

BUSY_MASK = b.COMMIT_PENDING | b.FLATTEN_BUSY | b.TABLE_WAITING
TABLE_READY = b.TABLE_WAITING


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class TracedCurve(list):
    """Curve entries of one window that record each address read."""

    def __init__(self, entries, reads):
        super().__init__(entries)
        self.reads = reads

    def __getitem__(self, index):
        self.reads.add(index)
        return super().__getitem__(index)


class Case:
    # Curve entries read by the pixels of each case, by window, from a first
    # build that writes every entry. A second build writes only these.
    read_entries = {}

    def __init__(self, name, title, all_curves=False):
        self.name = name
        self.title = title
        self.commands = []
        self.comments = {}
        self.expectations = []
        self.mark_count = 0
        self.all_curves = all_curves
        self.entries = None if all_curves else Case.read_entries.get(name)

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

    def curve_entry(self, window, entry, value):
        """Writes one curve entry, unless no pixel of the case reads it."""
        if self.entries is None or entry in self.entries[window]:
            self.write(b.CURVE + 256 * window + entry, value)

    def curve(self, window, entries):
        for e, value in enumerate(entries):
            self.curve_entry(window, e, value)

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

    # output
    def _commands(self):
        commands = self.commands + [Command("END", "END", ())]
        for number, command in enumerate(commands, 1):
            command.line = number
        return commands

    def curve_reads(self, by_line=False):
        """Curve entries that the case's pixels read, by window, or by video
        command and window."""
        reads = [set() for _ in range(WINDOWS)]
        lines = []
        replay = Replay(self._commands(), "REG")
        replay.block.curves = [TracedCurve(replay.block.curves[w], reads[w])
                               for w in range(WINDOWS)]
        pixels = replay.block.pixels

        def traced_pixels(*args):
            before = [set(r) for r in reads]
            for r in reads:
                r.clear()
            words = pixels(*args)
            lines.append([set(r) for r in reads])
            for r, old in zip(reads, before):
                r |= old
            return words

        replay.block.pixels = traced_pixels
        replay.run()
        return lines if by_line else reads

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


def generate(name):
    """Case text. Cases that do not write every curve entry are built twice,
    the second time writing only the entries that the first one read."""
    make = CASES[name]
    case = make()
    if not case.all_curves:
        Case.read_entries[name] = case.curve_reads()
        try:
            case = make()
        finally:
            del Case.read_entries[name]
    return case.build()


# ----------------------------------------------------------------------------
# Shared set-up
# ----------------------------------------------------------------------------
SHORT = 256
SHORT_GAP = 450
STICKY = b.STICKY_MASK


def setup_windows(case, windows, frame_lines):
    """Registers for windows {w: (points, homography, reach)}, without
    curves."""
    case.write(b.FRAME_LINES, frame_lines)
    enables = 0
    for w, (points, matrix, reach) in sorted(windows.items()):
        enables |= 1 << w
        case.write(b.REACH + w, reach)
        case.points(w, points)
        case.homography(w, matrix)
    case.write(b.CONTROL, enables)
    return enables


def first_table(case, windows, frame_lines, curves=None):
    """Set-up and first commit. The curves are written while its pass runs.
    Returns the register mark of the waiting table."""
    case.note("set-up and first commit; curves written during the pass")
    setup_windows(case, windows, frame_lines)
    case.commit()
    for w in sorted(windows):
        case.curve(w, curves[w] if curves else soft_curve())
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
    return case.reg_mark()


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


def begin(case, windows, frame_lines, curves=None, pace=1):
    """Set-up, first table, and frame 0, which takes it. The lines of frame
    0 before its last run during the set-up: they are off in any case."""
    ready = first_table(case, windows, frame_lines, curves)
    case.note("frame 0 takes the first table at its last line")
    plain_frame(case, frame_lines, pace=pace, ready=ready)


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
# workload
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", "sustained 3,840-pixel lines, four windows")
    frame_lines = 2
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
    ready = first_table(case, windows, frame_lines, curves)

    case.note("frame 0 takes the table at its last line and frame 1 is "
              "drawn, all lines without gaps")
    case.vid_after(ready)
    for frame in range(2):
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


def random_run(name, title, seed, used, width, gaps, tables, drawn=2):
    rng = random.Random(seed)
    case = Case(name, title)
    frame_lines = 2
    windows, centres, curves, current = {}, {}, {}, {}
    for w in used:
        points, centre = random_window(rng, width, frame_lines)
        current[w] = random_motion(rng, centre)
        windows[w] = (points, current[w], rng.randrange(3, 9))
        centres[w] = centre
        curves[w] = random_curve(rng) if rng.random() < 0.5 \
            else soft_curve(edge=rng.randrange(500, 3500),
                            shape=rng.uniform(0.4, 2.5))

    def line_gap():
        extra = rng.randrange(0, 200) if gaps else 0
        return 700 - width + extra if width < 700 else extra

    def frame(ready=None):
        for i in range(frame_lines):
            if i == frame_lines - 1 and ready is not None:
                case.vid_after(ready)
            case.line(width, sof=int(i == 0), pace=1)
            case.gap(line_gap())

    ready = first_table(case, windows, frame_lines, curves)
    case.note("frame 0 takes the first table")
    frame(ready)
    for table in range(1, tables):
        case.note(f"frame {2 * table - 1}; the next table is committed "
                  "after its boundary")
        frame()
        case.registers_wait()
        for w in used:
            matrix = random_motion(rng, centres[w])
            case.homography(w, matrix, current[w])
            current[w] = matrix
        case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
        frame(case.reg_mark())
    case.note("frames drawn with the last table")
    for _ in range(drawn):
        frame()
    case.gap(700)
    case.registers_wait()
    case.check(b.STATUS, b.STICKY_MASK)
    case.check(b.DROP_COUNT)
    return case


def case_paced():
    return random_run("paced", "random windows and homographies, paced",
                      101, (0, 1, 3), 320, gaps=False, tables=1, drawn=3)


def case_gaps():
    return random_run("gaps", "random windows and homographies, gaps",
                      202, (1, 2, 3), 288, gaps=True, tables=1, drawn=3)


# ----------------------------------------------------------------------------
# frames
# ----------------------------------------------------------------------------
def case_frames():
    case = Case("frames", "short and long frames, line 0, off lines")
    lines = 3
    windows = {0: (ellipse(100, 2, 60), IDENTITY, 5),
               2: (ellipse(190, -20, 50, 30, angle=0.5), IDENTITY, 4),
               1: (ellipse(128, 1030, 70, 40), IDENTITY, 6)}
    begin(case, windows, lines)
    case.note("frame 1 drawn, line 0 included")
    plain_frame(case, lines)
    status_check(case, b.LINE_UNPREPARED)

    case.note("start of frame after one line: SOF_EARLY")
    plain_line(case, sof=1)
    plain_frame(case, lines)
    status_check(case, b.SOF_EARLY)

    case.note("start of frame in mid-line after 100 pixels of line 1, then "
              "a line past FRAME_LINES")
    plain_line(case, sof=1)
    case.line(100, pace=1, eol=False)
    case.line(SHORT, sof=1, pace=1)
    case.gap(SHORT_GAP)
    for i in range(1, lines + 1):
        plain_line(case)
    status_check(case, b.SOF_EARLY | b.LINE_EXTRA)
    case.note("line 0 drawn after the extra line")
    plain_frame(case, lines)
    status_check(case, 0)

    case.note("a 16-pixel line leaves the next line unprepared")
    plain_line(case, sof=1)
    case.line(16, pace=0)
    plain_line(case)
    status_check(case, b.LINE_UNPREPARED)

    case.note("FRAME_LINES set to 2 after line 0 of a frame")
    plain_line(case, sof=1)
    case.registers_wait()
    case.write(b.FRAME_LINES, 2)
    case.video_waits()
    plain_line(case)
    plain_frame(case, 2)
    status_check(case, 0)

    case.note("line 1030: 1,028 two-pixel lines, then a full line")
    case.write(b.FRAME_LINES, 2000)
    case.video_waits()
    plain_line(case, sof=1)
    for _ in range(1028):
        case.line(2, pace=0)
    plain_line(case)
    plain_line(case)
    status_check(case, b.LINE_UNPREPARED)

    case.note("line numbers stop at 4,095: 3,065 more two-pixel lines")
    case.write(b.FRAME_LINES, 4095)
    case.video_waits()
    for _ in range(3065):
        case.line(2, pace=0)
    plain_line(case)
    status_check(case, b.LINE_UNPREPARED | b.LINE_EXTRA, clear=False)
    case.check(b.STATUS, 0xFFFFFFFF,
               b.TABLE_ACTIVE | b.LINE_UNPREPARED | b.LINE_EXTRA)
    return case


# ----------------------------------------------------------------------------
# overflow
# ----------------------------------------------------------------------------
def case_overflow():
    case = Case("overflow", "more segments in reach or crossing than slots")
    lines = 4
    reaches = (2, 2, 3, 2)
    amplitudes = (0.6, 1.1, 0.84, 0.96)
    windows = {w: (zigzag(20 + 30 * w, 440 - 20 * w, 3.0 + 0.05 * w,
                          amplitudes[w]), IDENTITY, reaches[w])
               for w in range(4)}
    curves = {w: soft_curve(edge=2048, shape=0.7) for w in range(4)}
    case.note("four outlines that cross line 3 24 times each and lie within "
              "the reach of lines 0 to 2, spread over its bands; line 0 "
              "has records in band 8, below its threshold band 10")
    begin(case, windows, lines, curves)
    case.registers_wait()
    case.check(b.STATUS, STICKY, b.LINE_UNPREPARED | b.SLOT_DROP)
    case.write(b.STATUS, STICKY)
    case.write(b.DROP_COUNT, 0)
    case.check(b.DROP_COUNT, 0xFFFF, 0)
    case.video_waits()

    case.note("lines 0 and 1: more segments in reach than slots")
    plain_line(case, sof=1)
    plain_line(case)
    case.registers_wait()
    case.check(b.STATUS, STICKY, b.SLOT_DROP)
    case.check(b.DROP_COUNT, 0xFFFF, 2)
    case.write(b.STATUS, STICKY)
    case.video_waits()

    case.note("line 3: more crossing segments than slots")
    plain_line(case)
    plain_line(case)
    plain_line(case, sof=1)
    status_check(case, b.SLOT_DROP | b.CROSS_DROP)
    case.check(b.DROP_COUNT, 0xFFFF, 5)
    return case


# ----------------------------------------------------------------------------
# curves
# ----------------------------------------------------------------------------
CURVE_WINDOWS = {0: (ellipse(250, 2, 150), IDENTITY, 6),
                 1: (ellipse(470, -48, 50, 45, angle=0.7), IDENTITY, 3),
                 2: (ellipse(70, 30, 40, 26), IDENTITY, 2),
                 3: (ellipse(600, 40, 60, 30), IDENTITY, 5)}


def curves_case(plan):
    case = Case("curves", "every curve entry, rewrites during gap-free lines",
                all_curves=True)
    lines = 3
    width = 700
    curves = {0: soft_curve(), 1: random_curve(random.Random(5)),
              2: soft_curve(edge=500, shape=0.4),
              3: soft_curve(edge=1500, shape=1.5)}
    rng = random.Random(7)
    case.note("all 256 entries of every window written during the first pass")
    begin(case, CURVE_WINDOWS, lines, curves)
    status_check(case, b.LINE_UNPREPARED)

    case.note("each rewrite is issued once a line has begun, gap-free or "
              "paced, and the next line starts after the last ack. Entries "
              "rewritten during a paced line are not read by that line.")
    for step, (window, entries, pace) in enumerate(plan):
        started = case.vid_mark()
        case.line(width, sof=int(step % lines == 0), pace=pace)
        case.reg_after(started)
        fresh = random_curve(rng)
        for e in entries:
            case.curve_entry(window, e, fresh[e])
        case.video_waits()
    for step in range(len(plan), 2 * lines):
        case.line(width, sof=int(step % lines == 0), pace=0)
    case.gap(64)
    status_check(case, 0)
    return case


def case_curves():
    """Rewrites of entries that the lines after them read. The paced
    rewrite in step 3, a line 0, lands while the line runs and its
    preparation loads, so it takes entries of window 0 that line 0 does not
    read."""
    probe = curves_case([(0, [], 0)] * 6)
    reads = probe.curve_reads()
    by_line = probe.curve_reads(by_line=True)
    step3 = len(by_line) - 6 + 3
    order = [sorted(reads[w]) for w in range(WINDOWS)]
    quiet = sorted(reads[0] - by_line[step3][0])
    plan = [(0, order[0][:12], 0), (3, order[3][:8], 0),
            (1, order[1][::2][:10], 0), (0, quiet[:40], 1),
            (0, order[0][-6:], 0), (3, order[3][-10:], 0)]
    return curves_case(plan)


# ----------------------------------------------------------------------------
# commits
# ----------------------------------------------------------------------------
def case_commits():
    case = Case("commits", "commit ordering, deferral and enables")
    lines = 2
    base = {0: ellipse(90, 2, 50), 1: ellipse(230, 4, 40, 70),
            2: ellipse(180, 0, 30)}
    windows = {0: (base[0], IDENTITY, 5), 1: (base[1], IDENTITY, 4)}
    curves = {0: soft_curve(), 1: soft_curve(edge=1500),
              2: soft_curve(edge=3000)}

    def move(window, index, dx, dy):
        x, y = base[window][index]
        base[window][index] = (x + dx * 256, y + dy * 256)
        i = 24 * window + index
        case.write(b.POINT + 2 * i, base[window][index][0] & 0xFFFFFF)
        case.write(b.POINT + 2 * i + 1, base[window][index][1] & 0xFFFFFF)

    case.note("set-up of windows 0 and 1, and the outline of window 2, "
              "which stays disabled")
    setup_windows(case, windows, lines)
    case.write(b.REACH + 2, 4)
    case.points(2, base[2])
    case.commit()
    case.note("a point written at once after a POINTS commit waits for the "
              "pass and lands in the shadow bank")
    move(0, 9, -8, 0)
    for w in sorted(curves):
        case.curve(w, curves[w])
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
    ready = case.reg_mark()
    plain_frame(case, lines, ready=ready)
    plain_line(case, sof=1)

    case.note("second POINTS commit, editing another point: both edits and "
              "every other point appear with it")
    case.registers_wait()
    case.write(b.STATUS, STICKY)
    move(0, 15, -25, 4)
    case.commit(b.COMMIT_POINTS)
    case.note("enables written during the pass: window 2 on and window 0 "
              "off, from the next table")
    case.write(b.CONTROL, 0x6)
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)

    case.note("a point and a homography written, then a HOMOGRAPHY commit, "
              "pending while the table waits, rejects writes")
    move(1, 0, 15, 0)
    case.homography(1, similarity(0.9, 0.1, 0, 0, 230, 4))
    case.commit(b.COMMIT_HOMOGRAPHY)
    case.check(b.STATUS, 0xFFFFFFFF, b.COMMIT_PENDING | b.TABLE_WAITING
               | b.TABLE_ACTIVE)
    case.write(b.CONTROL, 0x7)
    case.write(b.REACH + 1, 9)
    case.write(b.HOMOGRAPHY + 16 + 2, 0x7FFFFFFF)
    move(2, 3, 5, 5)
    case.check(b.STATUS, 0xFFFFFFFF, b.WRITE_REJECTED | b.COMMIT_PENDING
               | b.TABLE_WAITING | b.TABLE_ACTIVE)
    case.check(b.CONTROL, 0xFFFFFFFF, 0x6)
    case.check(b.REACH + 1, 0xFFFFFFFF, 4)
    case.check(b.HOMOGRAPHY + 16 + 2,
               0xFFFFFFFF, similarity(0.9, 0.1, 0, 0, 230, 4)[2])
    case.video_waits()

    case.note("the boundary takes the second table and starts the pending "
              "pass, whose table shows the homography and enables but not "
              "the point")
    plain_line(case)
    case.registers_wait()
    case.check(b.STATUS, b.COMMIT_PENDING, 0)
    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
    plain_frame(case, lines, ready=case.reg_mark())
    plain_frame(case, lines)
    status_check(case, b.WRITE_REJECTED)
    return case


# ----------------------------------------------------------------------------
# far
# ----------------------------------------------------------------------------
def case_far():
    case = Case("far", "far pixels, off-screen windows, W <= 0, point chords")
    lines = 3
    behind = perspective(0, 0, 1.0 / 240, 0)
    windows = {
        0: (ellipse(-550, -1000, 180, 100, angle=0.4), IDENTITY, 10),
        1: (ellipse(-2100, 2, 300, 60), IDENTITY, 2),
        2: (ellipse(-150, 1, 300, 80), behind, 4),
        3: (polygon([(150, 2), (150, 2), (170, -6), (190, 2), (190, 2),
                     (190, 9), (170, 9), (150, 9)]), IDENTITY, 1),
    }
    curves = {0: random_curve(random.Random(1)),
              1: soft_curve(edge=2000, outer_bottom=900),
              2: soft_curve(), 3: soft_curve(edge=3000)}
    case.note("window 0 lies 800 to 1,100 px from the lines in both "
              "directions, so its squared distances pass 2^32 and vary in "
              "every high bit")
    begin(case, windows, lines, curves)
    plain_frame(case, lines)
    plain_frame(case, lines)
    status_check(case, b.LINE_UNPREPARED)
    return case


# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------
RESET_WINDOWS = {0: (ellipse(120, 2, 70), IDENTITY, 5),
                 2: (ellipse(200, 40, 60, 45), IDENTITY, 4)}


def after_core_reset(case, lines):
    case.note("after the core reset: registers at reset values, no table, "
              "every alpha 0 with the windows enabled again")
    case.check(b.STATUS, 0xFFFFFFFF, 0)
    case.check(b.FRAME_LINES, 0xFFFFFFFF, 2160)
    case.check(b.CONTROL, 0xFFFFFFFF, 0)
    case.check(b.HOMOGRAPHY + 0, 0xFFFFFFFF, 0x00100000)
    case.write(b.FRAME_LINES, lines)
    case.write(b.CONTROL, 0x5)
    case.video_waits()
    plain_line(case)
    plain_frame(case, lines)
    plain_line(case, sof=1)
    status_check(case, b.LINE_UNPREPARED)


def case_reset_core():
    case = Case("reset_core", "core reset with a table waiting and a commit "
                "pending")
    lines = 2
    begin(case, RESET_WINDOWS, lines)
    plain_frame(case, lines)

    case.note("mid-frame, with a table waiting and a commit pending")
    plain_line(case, sof=1)
    case.registers_wait()
    case.homography(0, similarity(1.0, 0, 30, 0))
    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
    case.commit(b.COMMIT_HOMOGRAPHY)
    reset_fenced(case, 1, 0, 32)
    after_core_reset(case, lines)
    return case


def case_reset_cfg():
    case = Case("reset_cfg", "after the closing reset of both domains, and a "
                "register-port reset that keeps the core's registers")
    lines = 2
    case.note("the directed part ends with a reset of both domains during "
              "lines, which leave LINE_UNPREPARED set; reset values, no "
              "table")
    case.check(b.STATUS, 0xFFFFFFFF ^ b.LINE_UNPREPARED, 0)
    case.check(b.FRAME_LINES, 0xFFFFFFFF, 2160)
    case.check(b.CONTROL, 0xFFFFFFFF, 0)
    case.check(b.REACH + 1, 0xFFFFFFFF, 4)
    case.note("core registers written, then a register-port reset at its "
              "minimum length, which keeps them; every alpha 0")
    case.write(b.FRAME_LINES, lines)
    case.write(b.REACH + 1, 7)
    case.homography(1, similarity(1.0, 0.3, 4, 5))
    case.write(b.CONTROL, 0x2)
    case.video_waits()
    plain_line(case)
    plain_frame(case, lines)
    reset_fenced(case, 0, 1, 4)
    case.check(b.FRAME_LINES, 0xFFFFFFFF, lines)
    case.check(b.REACH + 1, 0xFFFFFFFF, 7)
    case.check(b.HOMOGRAPHY + 16 + 1, 0xFFFFFFFF,
               similarity(1.0, 0.3, 4, 5)[1])
    case.check(b.CONTROL, 0xFFFFFFFF, 0x2)
    case.video_waits()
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
    "reset_core": case_reset_core,
    "reset_cfg": case_reset_cfg,
}


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("names", nargs="*", help="cases to write (all)")
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        text = generate(name)
        problems = check_text(text)
        if problems:
            raise CaseError(f"{name}: " + "; ".join(problems))
        path = os.path.join(args.out, name + ".case")
        with open(path, "w") as handle:
            handle.write(text)
        pixels = sum(int(line.split()[1], 16) for line in text.splitlines()
                     if line.startswith("EXP"))
        writes = sum(line.startswith("REG W") for line in text.splitlines())
        commits = sum(line.startswith("REG W 0004") for line in
                      text.splitlines())
        print(f"{path}: {len(text.splitlines())} lines, {writes} writes, "
              f"{commits} commits, {pixels} checked pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
