# ============================================================================
# function.py : bit-exact arithmetic of the mask function
# ============================================================================

from math import isqrt

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------
EVALS_PER_TILE = 10
TILES = 8
SLOTS = TILES * EVALS_PER_TILE
WINDOWS = 4
SPANS = 8
CHORDS = 8
POINTS = WINDOWS * SPANS * 3
RECORDS = WINDOWS * SPANS * CHORDS

VERTEX_BITS = 24
HOMOG_BITS = 32
UNIT_BITS = 18
ACC_BITS = 33
LEN_BITS = 32
DIST_BITS = 16
SQ_BITS = 33
ALPHA_BITS = 12
CURVE_ENTRIES = 256

VERTEX_MIN = -(1 << (VERTEX_BITS - 1))
VERTEX_MAX = (1 << (VERTEX_BITS - 1)) - 1
MAPPED_MIN = -(1 << 22)
MAPPED_MAX = (1 << 22) - 1
LEN_MAX = (1 << LEN_BITS) - 1
DIST_MAX = (1 << DIST_BITS) - 1
SQ_UNUSED = (1 << SQ_BITS) - 1
ALPHA_MAX = (1 << ALPHA_BITS) - 1
POS_MAX = 8191
ROOT_LIMIT = 1 << 32

IDENTITY = (1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0, 1 << 20)


class FormatOverflow(ArithmeticError):
    """A value left the width that the specification gives it."""


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def wrap_signed(value, bits, name, strict):
    if fits_signed(value, bits):
        return value
    if strict:
        raise FormatOverflow(f"{name} = {value} exceeds s{bits}")
    return to_signed(value, bits)


def round_half_even_shift(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Midpoint subdivision
# ----------------------------------------------------------------------------
def _split(a, b, c, d):
    ab = (a + b) >> 1
    bc = (b + c) >> 1
    cd = (c + d) >> 1
    abc = (ab + bc) >> 1
    bcd = (bc + cd) >> 1
    abcd = (abc + bcd) >> 1
    return (a, ab, abc, abcd), (abcd, bcd, cd, d)


def subdivide(a, b, c, d):
    """Nine points Q0..Q8 of one coordinate of a cubic span, s15.8."""
    curves = [tuple(v << 9 for v in (a, b, c, d))]
    for _ in range(3):
        curves = [half for curve in curves for half in _split(*curve)]
    wide = [curve[0] for curve in curves] + [curves[-1][3]]
    return [(q + 256) >> 9 for q in wide]


def span_vertices(p0, p1, p2, p3):
    xs = subdivide(p0[0], p1[0], p2[0], p3[0])
    ys = subdivide(p0[1], p1[1], p2[1], p3[1])
    return list(zip(xs, ys))


# ----------------------------------------------------------------------------
# Homography
# ----------------------------------------------------------------------------
def saturate_vertex(value):
    return max(MAPPED_MIN, min(MAPPED_MAX, value))


def transform(h, x, y):
    big_x = h[0] * x + h[1] * y + (h[2] << 8)
    big_y = h[3] * x + h[4] * y + (h[5] << 8)
    big_w = h[6] * x + h[7] * y + (h[8] << 8)
    if big_w <= 0:
        return MAPPED_MIN, MAPPED_MIN
    return (saturate_vertex((256 * big_x) // big_w),
            saturate_vertex((256 * big_y) // big_w))


# ----------------------------------------------------------------------------
# Segment setup
# ----------------------------------------------------------------------------
class Record:
    __slots__ = ("t0", "d0", "ux", "uy", "length", "ymin", "ymax")

    def __init__(self, t0, d0, ux, uy, length, ymin, ymax):
        self.t0 = t0
        self.d0 = d0
        self.ux = ux
        self.uy = uy
        self.length = length
        self.ymin = ymin
        self.ymax = ymax

    def fields(self):
        return (self.t0, self.d0, self.ux, self.uy, self.length,
                self.ymin, self.ymax)

    def __eq__(self, other):
        return isinstance(other, Record) and self.fields() == other.fields()

    def __repr__(self):
        return "Record(t0=%d, d0=%d, ux=%d, uy=%d, len=%d, ymin=%d, ymax=%d)" \
            % self.fields()


def setup(a, b, strict=True):
    """Record of the chord from mapped vertex a to mapped vertex b."""
    ax, ay = a
    bx, by = b
    dx = bx - ax
    dy = by - ay
    length = isqrt((dx * dx + dy * dy) << 16)

    # The specification gives no rule for a chord longer than the u16.16
    # range, so the model saturates it and, when strict, refuses it.
    if length > LEN_MAX:
        if strict:
            raise FormatOverflow(f"chord length {length} exceeds u16.16")
        length = LEN_MAX

    if length == 0:
        ux, uy = 1 << 16, 0
    else:
        ux = sign(dx) * ((abs(dx) << 24) // length)
        uy = sign(dy) * ((abs(dy) << 24) // length)
    t0 = wrap_signed((-(ax * ux + ay * uy)) >> 8, ACC_BITS, "t0", strict)
    d0 = wrap_signed((ax * uy - ay * ux) >> 8, ACC_BITS, "d0", strict)
    return Record(t0, d0, ux, uy, length, min(ay, by), max(ay, by))


RECORD_LAYOUT = (
    ("t0", 0, 33),
    ("d0", 33, 33),
    ("ux", 66, 18),
    ("uy", 84, 18),
    ("length", 102, 32),
    ("ymin", 134, 24),
    ("ymax", 158, 24),
)


def pack_record(record):
    word = 0
    for name, lsb, bits in RECORD_LAYOUT:
        word |= (getattr(record, name) & ((1 << bits) - 1)) << lsb
    return word


def unpack_record(word):
    values = {}
    for name, lsb, bits in RECORD_LAYOUT:
        raw = (word >> lsb) & ((1 << bits) - 1)
        values[name] = raw if name == "length" else to_signed(raw, bits)
    return Record(**values)


# ----------------------------------------------------------------------------
# Flattener pass
# ----------------------------------------------------------------------------
def point_index(window, span, point):
    return 24 * window + 3 * span + point


def record_index(window, span, chord):
    return 64 * window + 8 * span + chord


def flatten_window(points, homography, strict=True):
    """64 records of one window from its 24 control points, or None when a
    point is unknown."""
    if any(p is None for p in points):
        return None
    records = []
    for span in range(SPANS):
        p0, p1, p2 = points[3 * span:3 * span + 3]
        p3 = points[3 * ((span + 1) % SPANS)]
        vertices = [transform(homography, x, y)
                    for x, y in span_vertices(p0, p1, p2, p3)]
        for chord in range(CHORDS):
            records.append(setup(vertices[chord], vertices[chord + 1], strict))
    return records


def flatten(points, homographies, strict=True):
    """256 records (None for a window with unknown points)."""
    table = []
    for window in range(WINDOWS):
        window_points = points[24 * window:24 * window + 24]
        records = flatten_window(window_points, homographies[window], strict)
        table.extend(records if records is not None else [None] * 64)
    return table


# ----------------------------------------------------------------------------
# Line scheduling
# ----------------------------------------------------------------------------
class Slot:
    __slots__ = ("window", "t_line", "d_line", "ux", "uy", "length",
                 "crossing", "record")

    def __init__(self, window, t_line, d_line, ux, uy, length, crossing,
                 record):
        self.window = window
        self.t_line = t_line
        self.d_line = d_line
        self.ux = ux
        self.uy = uy
        self.length = length
        self.crossing = crossing
        self.record = record


class Schedule:
    __slots__ = ("line", "slots", "threshold", "counts")

    def __init__(self, line, slots, threshold, counts):
        self.line = line
        self.slots = slots
        self.threshold = threshold
        self.counts = counts

    @property
    def slot_drop(self):
        return self.threshold <= 16

    @property
    def cross_drop(self):
        return self.threshold == 0


def band(record, line, reach):
    y = 256 * line
    if record.ymin <= y < record.ymax:
        return 0
    dv = record.ymin - y if y < record.ymin else y - record.ymax
    if dv < 1 << (reach + 8):
        return 1 + (dv >> (reach + 4))
    return None


def schedule(table, enables, reaches, line, strict=True):
    """Slots loaded for line ``line`` from the active table."""
    bands = [None] * RECORDS
    counts = [0] * 17
    if table is not None:
        for r in range(RECORDS):
            window = r >> 6
            if not enables >> window & 1:
                continue
            record = table[r]
            if record is None:
                raise ValueError(f"record {r} of enabled window {window} "
                                 "comes from unknown control points")
            b = band(record, line, reaches[window])
            bands[r] = b
            if b is not None:
                counts[b] += 1

    threshold = 17
    total = 0
    for b in range(17):
        total += counts[b]
        if total > SLOTS:
            threshold = b
            break
    quota = SLOTS - sum(counts[:threshold]) if threshold <= 16 else 0

    slots = []
    for r in range(RECORDS):
        b = bands[r]
        if b is None:
            continue
        if b < threshold:
            pass
        elif b == threshold and quota > 0:
            quota -= 1
        else:
            continue
        record = table[r]
        t_line = wrap_signed(record.t0 + line * record.uy, ACC_BITS,
                             "t_line", strict)
        d_line = wrap_signed(record.d0 + line * record.ux, ACC_BITS,
                             "d_line", strict)
        slots.append(Slot(r >> 6, t_line, d_line, record.ux, record.uy,
                          record.length, b == 0, r))
    assert len(slots) <= SLOTS
    return Schedule(line, slots, threshold, counts)


# ----------------------------------------------------------------------------
# Evaluation, minimum and parity
# ----------------------------------------------------------------------------
def evaluate(slot, x, strict=True):
    """Squared distance and cross bit of one slot at pixel x."""
    t = wrap_signed(slot.t_line + x * slot.ux, ACC_BITS, "t", strict)
    d = wrap_signed(slot.d_line - x * slot.uy, ACC_BITS, "d", strict)
    if t < 0:
        along = -t
    elif t > slot.length:
        along = t - slot.length
    else:
        along = 0
    a = min(along >> 10, DIST_MAX)
    b = min(abs(d) >> 10, DIST_MAX)
    square = a * a + b * b
    if slot.crossing:
        cross = d < 0 if slot.uy > 0 else d > 0
    else:
        cross = False
    return square, cross


def minimum_and_parity(slots, x, strict=True):
    minimum = [SQ_UNUSED] * WINDOWS
    parity = [0] * WINDOWS
    for slot in slots:
        square, cross = evaluate(slot, x, strict)
        w = slot.window
        if square < minimum[w]:
            minimum[w] = square
        parity[w] ^= cross
    return minimum, parity


def line_minimum_and_parity(slots, first, count, strict=True):
    """minimum_and_parity for pixels first to first + count - 1, stepping
    t and d as the evaluator's accumulators do."""
    minimum = [[SQ_UNUSED] * count for _ in range(WINDOWS)]
    parity = [[0] * count for _ in range(WINDOWS)]
    last = first + count - 1
    for slot in slots:
        ux, uy, length = slot.ux, slot.uy, slot.length
        t = slot.t_line + first * ux
        d = slot.d_line - first * uy
        for x, value in ((first, t), (last, slot.t_line + last * ux)):
            wrap_signed(value, ACC_BITS, "t", strict)
        for x, value in ((first, d), (last, slot.d_line - last * uy)):
            wrap_signed(value, ACC_BITS, "d", strict)
        mins = minimum[slot.window]
        bits = parity[slot.window]
        crossing = slot.crossing
        for i in range(count):
            if t < 0:
                a = (-t) >> 10
            elif t > length:
                a = (t - length) >> 10
            else:
                a = 0
            if a > DIST_MAX:
                a = DIST_MAX
            b = (d if d >= 0 else -d) >> 10
            if b > DIST_MAX:
                b = DIST_MAX
            square = a * a + b * b
            if square < mins[i]:
                mins[i] = square
            if crossing and ((d < 0) if uy > 0 else (d > 0)):
                bits[i] ^= 1
            t += ux
            d -= uy
    return minimum, parity


# ----------------------------------------------------------------------------
# Falloff
# ----------------------------------------------------------------------------
def root_of(minimum):
    return DIST_MAX if minimum >= ROOT_LIMIT else isqrt(minimum)


def curve_position(root, reach):
    if reach <= 7:
        pos = root << (7 - reach)
    else:
        pos = root >> (reach - 7)
    return min(pos, POS_MAX)


def curve_address(minimum, parity, reach):
    pos = curve_position(root_of(minimum), reach)
    index = pos >> 6
    frac = pos & 63
    return (index if parity else 128 + index), frac


def interpolate(entry, frac):
    base = (entry >> 16) & 0xFFFF
    slope = to_signed(entry & 0xFFFF, 16)
    value = base * 64 + slope * frac
    return max(0, min(ALPHA_MAX, round_half_even_shift(value, 10)))


def falloff(minimum, parity, reach, curve):
    address, frac = curve_address(minimum, parity, reach)
    entry = curve[address]
    if entry is None:
        raise ValueError(f"curve entry {address} read before it was written")
    return interpolate(entry, frac)


def curve_entry(base, slope):
    """Curve word from base (u12.4) and slope (s11.4) integers."""
    return ((base & 0xFFFF) << 16) | (slope & 0xFFFF)


# ----------------------------------------------------------------------------
# Points and formats at the register port
# ----------------------------------------------------------------------------
def vertex_from_pixels(value):
    return max(VERTEX_MIN, min(VERTEX_MAX, round(value * 256)))


def pack_alphas(alphas):
    word = 0
    for w, alpha in enumerate(alphas):
        word |= alpha << (12 * w)
    return word
