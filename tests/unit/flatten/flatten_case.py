#!/usr/bin/env python3
# ============================================================================
# flatten_case.py : expected records for the flattener testbench
# ============================================================================
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.function import flatten, pack_record  # noqa: E402

VERTEX_MIN = -(1 << 23)
VERTEX_MAX = (1 << 23) - 1
ONE = 1 << 20


def clamp_vertex(value):
    return max(VERTEX_MIN, min(VERTEX_MAX, value))


def window_points(rng, kind):
    if kind == "wide":
        return [(rng.randrange(VERTEX_MIN, VERTEX_MAX + 1),
                 rng.randrange(VERTEX_MIN, VERTEX_MAX + 1)) for _ in range(24)]
    centre_x = rng.randrange(0, 3840 * 256)
    centre_y = rng.randrange(0, 2160 * 256)
    size = rng.randrange(8, 1500) * 256
    return [(clamp_vertex(centre_x + rng.randrange(-size, size + 1)),
             clamp_vertex(centre_y + rng.randrange(-size, size + 1)))
            for _ in range(24)]


def coefficient(value):
    return max(-(1 << 31), min((1 << 31) - 1, int(value)))


def homography(rng, kind):
    if kind == "identity":
        return (ONE, 0, 0, 0, ONE, 0, 0, 0, ONE)
    if kind == "perspective":
        scale = rng.uniform(0.5, 2.0)
        angle = rng.uniform(-0.3, 0.3)
        return tuple(coefficient(v) for v in (
            ONE * scale, ONE * angle, rng.randrange(-800, 800) * ONE,
            -ONE * angle, ONE * scale, rng.randrange(-500, 500) * ONE,
            rng.randrange(-60, 60), rng.randrange(-60, 60), ONE))
    if kind == "behind":
        return (ONE, 0, 0, 0, ONE, 0, rng.randrange(-2000, 2000),
                rng.randrange(-2000, 2000), rng.randrange(-ONE, ONE))
    return tuple(rng.randrange(-(1 << 31), 1 << 31) for _ in range(9))


def write_lines(path, values, digits):
    path.write_text("".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values))


def point_word(point):
    x, y = point
    return ((y & 0xFFFFFF) << 24) | (x & 0xFFFFFF)


def records(points, homographies):
    return [pack_record(r) for r in flatten(points, homographies, strict=False)]


# Pass A follows a POINTS commit with homographies A, pass B a HOMOGRAPHY
# commit with homographies B, and pass C a POINTS commit after more point
# writes. Usage: flatten_case.py FOLDER [SEED]
def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)

    kinds = ["near", "near", "near", "wide"]
    rng.shuffle(kinds)
    points_a = [p for kind in kinds for p in window_points(rng, kind)]
    homog_a = [homography(rng, k) for k in ("identity", "perspective", "perspective", "random")]
    homog_b = [homography(rng, k) for k in ("perspective", "behind", "random", "perspective")]

    # One point write lands during pass A and waits for its end; four more
    # follow before pass C.
    extra = [(rng.randrange(96), (rng.randrange(-500000, 500000), rng.randrange(-500000, 500000)))
             for _ in range(5)]
    points_c = list(points_a)
    for index, point in extra:
        points_c[index] = point

    write_lines(folder / "points_a.hex", [point_word(p) for p in points_a], 12)
    write_lines(folder / "extra.hex", [(i << 48) | point_word(p) for i, p in extra], 14)
    write_lines(folder / "homog_a.hex", [c for h in homog_a for c in h], 8)
    write_lines(folder / "homog_b.hex", [c for h in homog_b for c in h], 8)
    write_lines(folder / "records_a.hex", records(points_a, homog_a), 48)
    write_lines(folder / "records_b.hex", records(points_a, homog_b), 48)
    write_lines(folder / "records_c.hex", records(points_c, homog_b), 48)


if __name__ == "__main__":
    main()
