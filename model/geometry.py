# ============================================================================
# geometry.py : window outlines, homographies and curves for cases
# ============================================================================

import math

from .function import SPANS, curve_entry, vertex_from_pixels

# Control point offset of a cubic that follows a 45 degree arc
ARC_KAPPA = 4.0 / 3.0 * math.tan(math.pi / 16)


def _cubic_ring(points_on_curve, tangents):
    """24 control points (s15.8) from eight on-curve points and the
    outgoing tangent offsets at each."""
    control = []
    for s in range(SPANS):
        p0 = points_on_curve[s]
        p3 = points_on_curve[(s + 1) % SPANS]
        t0 = tangents[s]
        t3 = tangents[(s + 1) % SPANS]
        p1 = (p0[0] + t0[0], p0[1] + t0[1])
        p2 = (p3[0] - t3[0], p3[1] - t3[1])
        for x, y in (p0, p1, p2):
            control.append((vertex_from_pixels(x), vertex_from_pixels(y)))
    return control


def ellipse(cx, cy, rx, ry=None, angle=0.0, wobble=None):
    """Closed outline of eight spans around (cx, cy), in pixels.

    wobble, if given, is eight radius factors, one for each on-curve point.
    """
    ry = rx if ry is None else ry
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    points, tangents = [], []
    for s in range(SPANS):
        theta = 2 * math.pi * s / SPANS
        factor = wobble[s] if wobble else 1.0
        ex, ey = rx * factor * math.cos(theta), ry * factor * math.sin(theta)
        tx = -rx * factor * math.sin(theta) * 2 * math.pi / SPANS
        ty = ry * factor * math.cos(theta) * 2 * math.pi / SPANS
        scale = ARC_KAPPA / (2 * math.pi / SPANS)
        points.append((cx + ex * cos_a - ey * sin_a,
                       cy + ex * sin_a + ey * cos_a))
        tangents.append(((tx * cos_a - ty * sin_a) * scale,
                         (tx * sin_a + ty * cos_a) * scale))
    return _cubic_ring(points, tangents)


def polygon(corners):
    """Eight straight spans through eight corners, in pixels."""
    control = []
    for s in range(SPANS):
        x0, y0 = corners[s]
        x3, y3 = corners[(s + 1) % SPANS]
        for k in range(3):
            control.append((vertex_from_pixels(x0 + (x3 - x0) * k / 3),
                            vertex_from_pixels(y0 + (y3 - y0) * k / 3)))
    return control


def zigzag(x0, x1, y, amplitude):
    """Outline whose every span crosses line y three times.

    Spans 0 to 3 run east and spans 4 to 7 run back west, each an S-shaped
    cubic about y, so a line through y meets 24 chords.
    """
    control = []
    step = (x1 - x0) / 4
    xs = [x0 + step * s for s in range(4)] + [x1 - step * s for s in range(4)]
    for s in range(SPANS):
        start = xs[s]
        end = xs[s + 1] if s < 7 else xs[0]
        sense = 1 if s % 2 == 0 else -1
        ys = (y + sense * amplitude, y - sense * 2.2 * amplitude,
              y + sense * 2.2 * amplitude)
        for k in range(3):
            control.append((vertex_from_pixels(start + (end - start) * k / 3),
                            vertex_from_pixels(ys[k])))
    return control


def point_window(x, y):
    """Every control point at one place, so every chord has zero length."""
    vertex = (vertex_from_pixels(x), vertex_from_pixels(y))
    return [vertex] * 24


# ----------------------------------------------------------------------------
# Homographies
# ----------------------------------------------------------------------------
def homography(matrix):
    """Nine s11.20 coefficients from a 3x3 matrix of floats."""
    return tuple(int(round(v * (1 << 20))) for row in matrix for v in row)


def similarity(scale=1.0, angle=0.0, tx=0.0, ty=0.0, px=0.0, py=0.0):
    """Rotation and scale about (px, py) in pixels, then a shift, with an
    optional perspective row given in 1/px."""
    c, s = scale * math.cos(angle), scale * math.sin(angle)
    return homography(((c, -s, tx + px - c * px + s * py),
                       (s, c, ty + py - s * px - c * py),
                       (0.0, 0.0, 1.0)))


def perspective(tx, ty, gx, gy, scale=1.0):
    return homography(((scale, 0.0, tx), (0.0, scale, ty), (gx, gy, 1.0)))


# ----------------------------------------------------------------------------
# Falloff curves
# ----------------------------------------------------------------------------
def soft_curve(edge=2048, inner_top=4095, outer_bottom=0, shape=1.0):
    """256 entries: the inner curve rises from edge to inner_top, the outer
    curve falls from edge to outer_bottom, each over 128 entries."""
    def level(i, start, stop):
        f = (i / 128.0) ** shape
        return start + (stop - start) * f

    entries = []
    for half, stop in ((0, inner_top), (1, outer_bottom)):
        for i in range(128):
            a = level(i, edge, stop)
            b = level(i + 1, edge, stop)
            base = max(0, min(0xFFFF, int(round(a * 16))))
            slope = max(-0x8000, min(0x7FFF, int(round((b - a) * 16))))
            entries.append(curve_entry(base, slope))
    return entries


def random_curve(rng):
    """Entries with random bases and slopes, including values that round
    exactly half way, that fall below 0 and that pass 4095."""
    entries = []
    for _ in range(256):
        choice = rng.random()
        if choice < 0.1:
            base = rng.randrange(0, 4096) * 16 + 8
            slope = 0
        elif choice < 0.2:
            base = rng.randrange(0, 64)
            slope = -rng.randrange(1, 0x800)
        elif choice < 0.3:
            base = rng.randrange(0xFF00, 0x10000)
            slope = rng.randrange(0, 0x800)
        else:
            base = rng.randrange(0, 0x10000)
            slope = rng.randrange(-0x8000, 0x8000)
        entries.append(curve_entry(base, slope))
    return entries
