# ============================================================================
# casefile.py : case file builder, reader and replay
# ============================================================================

import sys

from .block import Ambiguous, Block, STATUS, FLATTEN_BUSY, TABLE_WAITING


class CaseError(Exception):
    """A case file that cannot be read or does not replay."""


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
class Command:
    __slots__ = ("stream", "op", "args", "line")

    def __init__(self, stream, op, args, line=0):
        self.stream = stream
        self.op = op
        self.args = list(args)
        self.line = line

    def text(self):
        if self.stream in ("RST", "END"):
            words = [self.stream]
        else:
            words = [self.stream, self.op]
        width = {("REG", "W"): (4, 8), ("REG", "C"): (4, 8, 8),
                 ("REG", "P"): (4, 8, 8)}.get((self.stream, self.op), ())
        for i, value in enumerate(self.args):
            digits = width[i] if i < len(width) else 0
            words.append(format(value, "0%dx" % digits if digits else "x"))
        return " ".join(words)


VIDEO_PIXELS = {"L": True, "X": False, "N": True}


def parse(text):
    commands = []
    for number, raw in enumerate(text.splitlines(), 1):
        body = raw.split("#", 1)[0].split()
        if not body:
            continue
        head = body[0]
        try:
            if head in ("RST", "END"):
                commands.append(Command(head, head,
                                        [int(v, 16) for v in body[1:]],
                                        number))
            elif head == "EXP":
                commands.append(Command("EXP", "EXP",
                                        [int(v, 16) for v in body[1:]],
                                        number))
            elif head in ("REG", "VID"):
                commands.append(Command(head, body[1],
                                        [int(v, 16) for v in body[2:]],
                                        number))
            else:
                raise ValueError(head)
        except (ValueError, IndexError) as error:
            raise CaseError(f"line {number}: cannot read '{raw}'") from error
        expected = {("REG", "W"): 2, ("REG", "C"): 3, ("REG", "P"): 3,
                    ("REG", "M"): 1, ("REG", "A"): 1, ("VID", "L"): 3,
                    ("VID", "X"): 3, ("VID", "N"): 3, ("VID", "G"): 1,
                    ("VID", "M"): 1, ("VID", "A"): 1, ("EXP", "EXP"): 2,
                    ("RST", "RST"): 3, ("END", "END"): 0}
        command = commands[-1]
        if expected.get((command.stream, command.op)) != len(command.args):
            raise CaseError(f"line {number}: unknown command '{raw}'")
    return commands


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------
class Replay:
    """Runs the two streams of a case against the model.

    ``first`` names the stream that runs until it blocks before the other
    gets a turn. A case whose outcome is fixed by its marks gives the same
    alphas and reads with either stream first.
    """

    def __init__(self, commands, first="REG", strict=True):
        self.block = Block(strict)
        self.first = first
        barrier = ("RST", "END")
        self.streams = {
            "REG": [c for c in commands
                    if c.stream == "REG" or c.stream in barrier],
            "VID": [c for c in commands
                    if c.stream == "VID" or c.stream in barrier],
        }
        self.position = {"REG": 0, "VID": 0}
        self.marks = {"REG": set(), "VID": set()}
        self.alphas = {}
        self.reads = {}

    def run(self):
        order = [self.first, "VID" if self.first == "REG" else "REG"]
        while True:
            moved = False
            for stream in order:
                while self._step(stream):
                    moved = True
            heads = [self._head(s) for s in order]
            if heads[0] is not None and heads[0] is heads[1]:
                self._barrier(heads[0])
                if heads[0].stream == "END":
                    return self
                for s in order:
                    self.position[s] += 1
                continue
            if not moved:
                where = ", ".join(
                    f"{s} at line {h.line}" for s, h in zip(order, heads)
                    if h is not None)
                raise CaseError(f"streams deadlock ({where})")

    def _head(self, stream):
        commands = self.streams[stream]
        index = self.position[stream]
        return commands[index] if index < len(commands) else None

    def _barrier(self, command):
        if command.stream == "RST":
            core, cfg, _cycles = command.args
            if core:
                self.block.core_reset()
            if cfg:
                self.block.cfg_reset()

    def _step(self, stream):
        command = self._head(stream)
        if command is None or command.stream in ("RST", "END"):
            return False
        try:
            done = (self._register if stream == "REG" else self._video)(
                command)
        except Ambiguous as error:
            raise CaseError(f"line {command.line}: {error}") from error
        if done:
            self.position[stream] += 1
        return done

    def _register(self, command):
        block = self.block
        op, args = command.op, command.args
        if op == "W":
            block.write(args[0], args[1])
        elif op == "C":
            addr, _data, mask = args
            if addr == STATUS and mask & (FLATTEN_BUSY | TABLE_WAITING) \
                    and block.running is not None:
                raise Ambiguous("STATUS read while a pass may run")
            self.reads[id(command)] = block.read(addr) & mask
        elif op == "P":
            addr, mask, value = args
            if block.read(addr) & mask != value:
                block.finish_pass()
                if block.read(addr) & mask != value:
                    return False
        elif op == "M":
            self.marks["REG"].add(args[0])
        elif op == "A":
            return args[0] in self.marks["VID"]
        return True

    def _video(self, command):
        block = self.block
        op, args = command.op, command.args
        if op in VIDEO_PIXELS:
            count, sof, pace = args
            eol = op != "N"
            words = block.pixels(count, bool(sof), eol, bool(pace))
            self.alphas[id(command)] = words
        elif op == "G":
            block.gap(args[0])
        elif op == "M":
            block.mark()
            self.marks["VID"].add(args[0])
        elif op == "A":
            if args[0] not in self.marks["REG"]:
                return False
            block.wait()
        return True


def run_lengths(words):
    runs = []
    for word in words:
        if runs and runs[-1][1] == word:
            runs[-1][0] += 1
        else:
            runs.append([1, word])
    return runs


def expected_stream(commands, replay):
    """Expected alphas of every checked pixel, in video order."""
    words = []
    for command in commands:
        if command.stream == "VID" and command.op in ("L", "N"):
            words.extend(replay.alphas[id(command)])
    return words


def compare(commands, first, second):
    """Differences between two replays of the same commands."""
    problems = []
    a = expected_stream(commands, first)
    b = expected_stream(commands, second)
    if a != b:
        index = next((i for i, (p, q) in enumerate(zip(a, b)) if p != q),
                     min(len(a), len(b)))
        problems.append(f"alphas differ from checked pixel {index}")
    for command in commands:
        if command.stream == "REG" and command.op == "C":
            if first.reads[id(command)] != second.reads[id(command)]:
                problems.append(f"line {command.line}: read differs")
    return problems


# ----------------------------------------------------------------------------
# Checking a written file
# ----------------------------------------------------------------------------
def check_text(text):
    """Problems found when the file is replayed with either stream first."""
    commands = parse(text)
    problems = []
    replays = []
    for first in ("REG", "VID"):
        try:
            replays.append(Replay(commands, first).run())
        except CaseError as error:
            problems.append(f"{first} first: {error}")
    if problems:
        return problems
    problems.extend(compare(commands, *replays))

    expected = []
    for command in commands:
        if command.stream == "EXP":
            count, word = command.args
            expected.extend([word] * count)
    model = expected_stream(commands, replays[0])
    if expected != model:
        index = next((i for i, (p, q) in enumerate(zip(expected, model))
                      if p != q), min(len(expected), len(model)))
        problems.append(f"EXP differs from the model at checked pixel "
                        f"{index} ({len(expected)} in the file, "
                        f"{len(model)} from the model)")
    for command in commands:
        if command.stream == "REG" and command.op == "C":
            _addr, data, mask = command.args
            if replays[0].reads[id(command)] != data & mask:
                problems.append(f"line {command.line}: REG C expects "
                                f"{data:08x}, the model reads "
                                f"{replays[0].reads[id(command)]:08x}")
    return problems


def main(argv):
    failed = 0
    for path in argv:
        with open(path) as handle:
            text = handle.read()
        # Any failure of the model on the file is a failed check.
        try:
            problems = check_text(text)
        except Exception as error:
            problems = [f"{type(error).__name__}: {error}"]
        for problem in problems:
            print(f"{path}: {problem}")
        print(f"{path}: {'FAIL' if problems else 'PASS'}")
        failed += bool(problems)
    return 1 if failed or not argv else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
