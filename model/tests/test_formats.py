# ============================================================================
# test_formats.py : number formats, widths and rounding of the model
# ============================================================================

import random
import re
from fractions import Fraction
from math import isqrt
from pathlib import Path

import pytest

from model import function as f
from model.geometry import point_window


def _filled(records):
    far = f.setup((0, 1 << 22), (0, 1 << 22))
    records = list(records)
    return records + [far] * (f.RECORDS - len(records))


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------
def test_vertex_is_s15_8_in_24_bits():
    assert f.VERTEX_MIN == -(1 << 23)
    assert f.VERTEX_MAX == (1 << 23) - 1
    assert f.vertex_from_pixels(40000.0) == (1 << 23) - 1
    assert f.vertex_from_pixels(-40000.0) == -(1 << 23)
    assert f.vertex_from_pixels(-0.5) == -128


def test_homography_coefficient_is_s11_20():
    assert f.IDENTITY[0] == 0x00100000
    assert f.to_signed(0xFFF00000, f.HOMOG_BITS) == -(1 << 20)
    mirror = (f.to_signed(0xFFF00000, 32), 0, 0, 0, 1 << 20, 0, 0, 0, 1 << 20)
    assert f.transform(mirror, 300 * 256, 7 * 256) == (-300 * 256, 7 * 256)


def test_squared_distance_needs_33_bits():
    a = b = f.DIST_MAX
    square = a * a + b * b
    assert square >= 1 << 32
    assert square < 1 << f.SQ_BITS
    assert f.SQ_UNUSED == (1 << 33) - 1


def test_record_layout():
    record = f.Record(t0=-5, d0=7, ux=-65536, uy=1, length=0xFFFFFFFF,
                      ymin=-(1 << 23), ymax=(1 << 23) - 1)
    word = f.pack_record(record)
    assert word >> 182 == 0
    assert (word >> 102) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (word >> 134) & 0xFFFFFF == 0x800000
    assert f.unpack_record(word) == record


# ----------------------------------------------------------------------------
# Subdivision
# ----------------------------------------------------------------------------
def test_subdivision_is_exact_then_rounded_half_up():
    rng = random.Random(3)
    for _ in range(300):
        p = [rng.randrange(f.VERTEX_MIN, f.VERTEX_MAX + 1) for _ in range(4)]
        q = f.subdivide(*p)
        for k in range(9):
            t = Fraction(k, 8)
            exact = ((1 - t) ** 3 * p[0] + 3 * (1 - t) ** 2 * t * p[1]
                     + 3 * (1 - t) * t ** 2 * p[2] + t ** 3 * p[3])
            assert q[k] == (exact + Fraction(1, 2)).__floor__()


def test_subdivision_known_values():
    assert f.subdivide(0, 0, 0, 1) == [0, 0, 0, 0, 0, 0, 0, 1, 1]
    assert f.subdivide(0, 0, 0, 512) == [0, 1, 8, 27, 64, 125, 216, 343, 512]
    assert f.subdivide(0, 0, 0, 256) == [0, 1, 4, 14, 32, 63, 108, 172, 256]


# ----------------------------------------------------------------------------
# Homography
# ----------------------------------------------------------------------------
def test_identity_homography():
    rng = random.Random(5)
    for _ in range(200):
        x = rng.randrange(f.MAPPED_MIN, f.MAPPED_MAX + 1)
        y = rng.randrange(f.MAPPED_MIN, f.MAPPED_MAX + 1)
        assert f.transform(f.IDENTITY, x, y) == (x, y)


def test_mapped_vertex_saturates_at_16384_px():
    assert f.MAPPED_MIN == -(1 << 22)
    assert f.MAPPED_MAX == (1 << 22) - 1
    assert f.transform(f.IDENTITY, f.VERTEX_MAX, f.VERTEX_MIN) == (f.MAPPED_MAX, f.MAPPED_MIN)
    longest = f.setup((f.MAPPED_MIN, f.MAPPED_MIN), (f.MAPPED_MAX, f.MAPPED_MAX))
    assert longest.length < 1 << f.LEN_BITS


def test_homography_floors_and_saturates():
    half = (1 << 19, 0, 0, 0, 1 << 19, 0, 0, 0, 1 << 20)
    assert f.transform(half, -3, 3) == (-2, 1)
    tiny_w = (1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0, 1)
    assert f.transform(tiny_w, 256, -256) == (f.MAPPED_MAX, f.MAPPED_MIN)


def test_w_not_positive_gives_minimum_vertex():
    zero_w = (1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0, 0)
    assert f.transform(zero_w, 100, 100) == (f.MAPPED_MIN, f.MAPPED_MIN)
    behind = (1 << 20, 0, 0, 0, 1 << 20, 0, -(1 << 10), 0, 1 << 20)
    assert f.transform(behind, 1024 * 256, 5) == (f.MAPPED_MIN, f.MAPPED_MIN)
    assert f.transform(behind, 1023 * 256, 5)[0] > 0


# ----------------------------------------------------------------------------
# Segment setup
# ----------------------------------------------------------------------------
def test_setup_of_a_horizontal_chord():
    record = f.setup((0, 512), (2560, 512))
    assert record.length == 10 << 16
    assert (record.ux, record.uy) == (65536, 0)
    assert record.t0 == 0
    assert record.d0 == -(2 << 16)
    assert (record.ymin, record.ymax) == (512, 512)


def test_degenerate_chord_measures_to_its_point():
    a = (int(10.5 * 256), int(3.25 * 256))
    record = f.setup(a, a)
    assert record.length == 0
    assert (record.ux, record.uy) == (65536, 0)
    plan = f.schedule(_filled([record]), 1, (7, 4, 4, 4), 7)
    square, cross = f.evaluate(plan.slots[0], 20)
    expected = (9.5 ** 2 + 3.75 ** 2) * 4096
    assert abs(square - expected) < 2 * 64 * 20
    assert not cross


def test_degenerate_window_flattens_to_points():
    records = f.flatten_window(point_window(12, 34), f.IDENTITY)
    assert all(r.length == 0 and r.ymin == r.ymax == 34 * 256
               for r in records)


def test_chord_longer_than_u16_16_is_refused():
    with pytest.raises(f.FormatOverflow):
        f.setup((f.VERTEX_MIN, f.VERTEX_MIN), (f.VERTEX_MAX, f.VERTEX_MAX))
    record = f.setup((f.VERTEX_MIN, 0), (f.VERTEX_MAX, 0))
    assert record.length == (1 << 32) - 256
    record = f.setup((f.VERTEX_MIN, f.VERTEX_MIN), (f.VERTEX_MAX, 0),
                     strict=False)
    assert record.length == f.LEN_MAX


# ----------------------------------------------------------------------------
# Distance and root clamps
# ----------------------------------------------------------------------------
def _slot_for(record, line, reach=11):
    table = _filled([record])
    plan = f.schedule(table, 1, (reach, 4, 4, 4), line)
    assert len(plan.slots) == 1
    return plan.slots[0]


def test_far_pixel_at_45_degrees_reads_the_clamped_distance():
    # Pixel (1414, 1414) is 2,000 px from a point chord at the origin.
    slot = _slot_for(f.setup((0, 0), (0, 0)), 1414)
    square, _ = f.evaluate(slot, 1414)
    assert square == 2 * f.DIST_MAX ** 2
    assert f.root_of(square) == f.DIST_MAX
    assert isqrt(square) & 0xFFFF == 27144      # 424 px if not clamped
    assert f.curve_position(f.root_of(square), 10) == 8191
    assert f.curve_address(square, 0, 10) == (255, 63)


def test_distance_components_clamp_at_1023_984():
    slot = _slot_for(f.setup((0, 0), (256, 0)), 0)
    square, _ = f.evaluate(slot, 3000)
    assert square == f.DIST_MAX ** 2
    assert f.root_of(square) == f.DIST_MAX


def test_root_just_below_the_clamp():
    assert f.root_of((1 << 32) - 1) == 65535
    assert f.root_of(4096 * 1000 ** 2) == 64000


def test_curve_position_scales_with_reach():
    assert f.curve_position(64, 7) == 64
    assert f.curve_position(64, 1) == 64 << 6
    assert f.curve_position(64, 10) == 8
    assert f.curve_position(200, 1) == 8191


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("value, result", [
    (512, 0), (1536, 2), (2560, 2), (513, 1), (511, 0),
    (-512, 0), (-1536, -2), (-513, -1),
])
def test_round_half_even(value, result):
    assert f.round_half_even_shift(value, 10) == result


def test_alpha_rounds_half_even_and_clamps():
    entry = f.curve_entry
    assert f.interpolate(entry(0x18, 0), 0) == 2
    assert f.interpolate(entry(0x28, 0), 0) == 2
    assert f.interpolate(entry(0x28, 16), 32) == 3
    assert f.interpolate(entry(0xFFE8, 0), 0) == 4094
    assert f.interpolate(entry(0xFFF8, 0), 0) == 4095
    assert f.interpolate(entry(0, -1), 63) == 0
    assert f.interpolate(entry(0x100, -0x200), 63) == 0


# ----------------------------------------------------------------------------
# Bands and quota
# ----------------------------------------------------------------------------
def _horizontal(y_units):
    return f.setup((0, y_units), (256, y_units))


def test_band_edges():
    reach = 4
    line = 10
    y = 256 * line
    crossing = f.setup((0, y), (0, y + 256))
    assert f.band(crossing, line, reach) == 0
    upper = f.setup((0, y - 256), (0, y))
    assert f.band(upper, line, reach) == 1
    assert f.band(_horizontal(y), line, reach) == 1
    assert f.band(_horizontal(y + (1 << (reach + 4)) - 1), line, reach) == 1
    assert f.band(_horizontal(y + (1 << (reach + 4))), line, reach) == 2
    assert f.band(_horizontal(y - (1 << (reach + 8)) + 1), line, reach) == 16
    assert f.band(_horizontal(y - (1 << (reach + 8))), line, reach) is None


def test_exactly_slots_in_reach_drops_nothing():
    table = _filled(_horizontal(256 * 5 + 64 * (r % 4))
                    for r in range(f.SLOTS))
    plan = f.schedule(table, 0xF, (4,) * 4, 5)
    assert len(plan.slots) == f.SLOTS
    assert plan.threshold == 17 and not plan.slot_drop


def test_quota_fills_last_band_in_record_order():
    # SLOTS - 4 records in band 1, then 10 in band 2: 4 of band 2 are loaded.
    table = [_horizontal(256 * 5 + 8) for _ in range(f.SLOTS - 4)]
    table += [_horizontal(256 * 5 + 300) for _ in range(10)]
    plan = f.schedule(_filled(table), 0xF, (4,) * 4, 5)
    assert plan.threshold == 2
    assert [s.record for s in plan.slots] == list(range(f.SLOTS))
    assert plan.slot_drop and not plan.cross_drop


def test_more_crossings_than_slots():
    y = 256 * 3
    table = _filled(f.setup((r * 256, y - 100), (r * 256, y + 100))
                    for r in range(f.SLOTS + 6))
    plan = f.schedule(table, 0xF, (4,) * 4, 3)
    assert plan.threshold == 0 and plan.cross_drop
    assert [s.record for s in plan.slots] == list(range(f.SLOTS))


def test_disabled_window_takes_no_slot():
    table = [_horizontal(256 * 5)] * 256
    plan = f.schedule(table, 0b0100, (4,) * 4, 5)
    assert {s.window for s in plan.slots} == {2}
    assert len(plan.slots) == 64 and plan.threshold == 17


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------
def test_parity_inside_a_square():
    corners = [(10, 0), (20, 0), (30, 0), (30, 10), (30, 20), (20, 20),
               (10, 20), (10, 10)]
    from model.geometry import polygon
    records = f.flatten_window(polygon(corners), f.IDENTITY)
    table = _filled(records)
    plan = f.schedule(table, 1, (4,) * 4, 5)
    inside = [f.minimum_and_parity(plan.slots, x)[1][0] for x in range(40)]
    assert inside == [0] * 11 + [1] * 20 + [0] * 9


def test_line_evaluation_matches_the_pixel_rule():
    from model.geometry import ellipse
    records = f.flatten_window(ellipse(60, 4, 30, 12, angle=0.4), f.IDENTITY)
    table = _filled(records)
    for line in (0, 4, 9):
        plan = f.schedule(table, 1, (5, 4, 4, 4), line)
        minimum, parity = f.line_minimum_and_parity(plan.slots, 3, 120)
        for i in range(120):
            m, p = f.minimum_and_parity(plan.slots, 3 + i)
            assert (minimum[0][i], parity[0][i]) == (m[0], p[0])


def test_cross_bit_marks_a_crossing_left_of_the_pixel():
    for a, b_ in (((100 * 256, 0), (100 * 256, 2560)),
                  ((100 * 256, 2560), (100 * 256, 0))):
        plan = f.schedule(_filled([f.setup(a, b_)]), 1, (4,) * 4, 5)
        slot = plan.slots[0]
        assert slot.crossing
        assert [f.evaluate(slot, x)[1] for x in (99, 101)] == [False, True]
        _, parity = f.line_minimum_and_parity(plan.slots, 99, 3)
        assert parity[0] == [0, 0, 1]


def test_vertex_from_pixels_rounds():
    assert f.vertex_from_pixels(-0.003) == -1
    assert f.vertex_from_pixels(1.7 / 256) == 2


def test_sizes_follow_the_rtl_package():
    package = (Path(__file__).resolve().parents[2] / "rtl" / "wmr_pkg.sv").read_text()
    sizes = dict(re.findall(r"localparam int (\w+)\s*=\s*(\d+);", package))
    assert int(sizes["EVALS_PER_TILE"]) == f.EVALS_PER_TILE
    assert int(sizes["TILES"]) == f.TILES
    assert int(sizes["WINDOWS"]) == f.WINDOWS
