#!/usr/bin/env python3
# ============================================================================
# eval_case.py : evaluator lines and expected squares
# ============================================================================
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.function import (ACC_BITS, DIST_MAX, LEN_BITS, UNIT_BITS,  # noqa: E402
                            WINDOWS, Slot, evaluate)

SPINE_BITS = 138
LINES = 6000


def field(word, value, lsb, bits):
    return word | ((value & ((1 << bits) - 1)) << lsb)


def beat(slot, use):
    word = 0
    word = field(word, slot.t_line, 0, ACC_BITS)
    word = field(word, slot.d_line, 33, ACC_BITS)
    word = field(word, slot.ux, 66, UNIT_BITS)
    word = field(word, slot.uy, 84, UNIT_BITS)
    word = field(word, slot.length, 102, LEN_BITS)
    word = field(word, slot.window, 134, 2)
    word = field(word, int(slot.crossing), 136, 1)
    return field(word, int(use), 137, 1)


# Distance operands: uniform, below a random power of two, runs of ones,
# sparse bits and the clamp, so that every column of both squares sees its
# partial products in many combinations.
def distance(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.randrange(DIST_MAX + 1)
    if kind == 1:
        return rng.randrange(1 << rng.randrange(1, 17))
    if kind == 2:
        low = rng.randrange(16)
        high = rng.randrange(low, 17)
        return ((1 << high) - 1) & ~((1 << low) - 1)
    if kind == 3:
        return rng.randrange(DIST_MAX + 1) | rng.randrange(DIST_MAX + 1)
    if kind == 4:
        return rng.randrange(DIST_MAX + 1) & rng.randrange(DIST_MAX + 1)
    return DIST_MAX


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -2^17 is left out, because its negation does not fit s1.16 and no record
# holds it.
def step(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.randrange(1 - (1 << 17), 1 << 17)
    if kind == 1:
        return rng.randrange(-2048, 2048)
    if kind == 2:
        return rng.choice((1 << 16, -(1 << 16), 0, 1024, -1024))
    return rng.randrange(-(1 << 16), (1 << 16) + 1)


# The along distance of pixel 0 is a: before the start, past the end or, for
# a fifth of the lines, inside the chord.
def line_slot(rng):
    length = rng.randrange(1 << rng.randrange(1, LEN_BITS + 1))
    a = distance(rng)
    b = distance(rng)
    where = rng.randrange(5)
    if where == 0:
        t = rng.randrange(length + 1)
    elif where == 1:
        t = -((a << 10) + rng.randrange(1, 1024))
    else:
        t = length + (a << 10) + rng.randrange(1, 1024)
    if rng.randrange(8) == 0:
        t = rng.randrange(-(1 << 32), 1 << 32)
    d = (b << 10) + rng.randrange(1024)
    if rng.randrange(2):
        d = -d
    return Slot(rng.randrange(WINDOWS), wrap(t, ACC_BITS), wrap(d, ACC_BITS),
                step(rng), step(rng), length, rng.randrange(2) == 1, None)


# Usage: eval_case.py FOLDER [SEED]
def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)

    lines = []
    expected = []
    for _ in range(LINES):
        slot = line_slot(rng)
        use = rng.randrange(16) != 0
        count = rng.randrange(1, 13)
        lines.append((count << SPINE_BITS) | beat(slot, use))
        # a slot out of use gives no valid result
        for x in range(count if use else 0):
            square, cross = evaluate(slot, x, strict=False)
            expected.append((1 << 36) | (slot.window << 34) | (int(cross) << 33) | square)

    (folder / "lines.hex").write_text("".join(f"{v:038x}\n" for v in lines))
    (folder / "expected.hex").write_text("".join(f"{v:010x}\n" for v in expected))
    (folder / "count.txt").write_text(f"{len(lines)} {len(expected)}\n")


if __name__ == "__main__":
    main()
