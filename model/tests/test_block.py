# ============================================================================
# test_block.py : frame, commit and register rules of the model
# ============================================================================

import pytest

from model import block as b
from model import function as f
from model.geometry import ellipse, soft_curve

LINE = 700


def write_window(block, window, points, curve=None):
    for i, (x, y) in enumerate(points):
        index = 24 * window + i
        block.write(b.POINT + 2 * index, x & 0xFFFFFF)
        block.write(b.POINT + 2 * index + 1, y & 0xFFFFFF)
    for e, value in enumerate(curve or soft_curve()):
        block.write(b.CURVE + 256 * window + e, value)


def commit(block, bits=b.COMMIT_POINTS | b.COMMIT_HOMOGRAPHY):
    block.write(b.COMMIT, bits)
    block.finish_pass()


def line(block, sof=False, count=LINE):
    return block.pixels(count, sof, True, False)


def ready_block(frame_lines=3, enables=1):
    block = b.Block()
    block.write(b.FRAME_LINES, frame_lines)
    write_window(block, 0, ellipse(300, 1, 100))
    block.write(b.CONTROL, enables)
    commit(block)
    return block


def drawn(words):
    return any(words)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_reset_values():
    block = b.Block()
    assert block.read(b.ID) == 0x574D5201
    assert block.read(b.CONFIG) == f.EVALS_PER_TILE | (f.TILES << 8) | (f.SLOTS << 16)
    assert block.read(b.FRAME_LINES) == 2160
    assert block.read(b.CONTROL) == 0
    assert [block.read(b.REACH + w) for w in range(4)] == [4] * 4
    assert block.read(b.HOMOGRAPHY + 16 * 3 + 8) == 0x00100000
    assert block.read(b.HOMOGRAPHY + 16 * 3 + 7) == 0
    assert block.read(b.STATUS) == 0
    assert block.read(b.HOMOGRAPHY + 9) == 0
    assert block.read(b.POINT) == 0


def test_register_fields_are_masked():
    block = b.Block()
    block.write(b.CONTROL, 0xFFFFFFF5)
    block.write(b.FRAME_LINES, 0x1234)
    block.write(b.REACH + 2, 0x1A)
    assert block.read(b.CONTROL) == 5
    assert block.read(b.FRAME_LINES) == 0x234
    assert block.read(b.REACH + 2) == 0xA


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def test_table_is_taken_at_the_start_of_the_last_line():
    block = ready_block(frame_lines=3)
    assert block.read(b.STATUS) == b.TABLE_WAITING
    assert not drawn(line(block, sof=True))
    assert block.read(b.STATUS) & b.LINE_UNPREPARED
    assert not drawn(line(block))
    assert not drawn(line(block))
    assert block.read(b.STATUS) & b.TABLE_ACTIVE
    assert drawn(line(block, sof=True))
    assert drawn(line(block))


def test_early_start_of_frame_and_extra_lines():
    block = ready_block(frame_lines=3)
    for sof in (1, 0, 0, 1, 0):
        line(block, sof=bool(sof))
    block.write(b.STATUS, 0x3F)
    line(block)
    line(block, sof=True)
    line(block)
    assert block.read(b.STATUS) & 0x3F == 0
    assert not drawn(line(block, sof=True))
    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY
    line(block)
    line(block)
    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY
    assert not drawn(line(block))
    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY | b.LINE_EXTRA
    assert drawn(line(block, sof=True))


def test_short_line_leaves_the_next_line_unprepared():
    block = ready_block(frame_lines=4)
    for sof in (1, 0, 0, 0, 1):
        line(block, sof=bool(sof))
    block.write(b.STATUS, 0x3F)
    line(block, count=16)
    assert not drawn(line(block))
    assert block.read(b.STATUS) & 0x3F == b.LINE_UNPREPARED
    assert drawn(line(block))


def test_line_start_in_mid_line_at_start_of_frame():
    block = ready_block(frame_lines=3)
    for sof in (1, 0, 0, 1):
        line(block, sof=bool(sof))
    block.write(b.STATUS, 0x3F)
    block.pixels(300, False, False, False)
    assert not drawn(block.pixels(LINE, True, True, False))
    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY


def test_ambiguous_line_length_is_refused():
    block = ready_block(frame_lines=3)
    line(block, sof=True)
    line(block, count=400)
    with pytest.raises(b.Ambiguous):
        line(block)


# ----------------------------------------------------------------------------
# Commits
# ----------------------------------------------------------------------------
def test_commit_waits_for_the_table_and_rejects_writes():
    block = ready_block(frame_lines=2)
    block.write(b.CONTROL, 3)
    block.write(b.COMMIT, b.COMMIT_HOMOGRAPHY)
    assert block.read(b.STATUS) & b.COMMIT_PENDING
    block.write(b.CONTROL, 0)
    block.write(b.HOMOGRAPHY + 2, 5 << 20)
    assert block.read(b.CONTROL) == 3
    assert block.read(b.HOMOGRAPHY + 2) == 0
    assert block.read(b.STATUS) & b.WRITE_REJECTED
    line(block, sof=True)
    line(block)
    status = block.read(b.STATUS)
    assert status & b.FLATTEN_BUSY and not status & b.COMMIT_PENDING
    block.write(b.CONTROL, 0)
    assert block.running[1].settings.enables == 3


def test_boundary_during_a_pass_is_refused():
    block = ready_block(frame_lines=2)
    line(block, sof=True)
    line(block)
    block.write(b.COMMIT, b.COMMIT_HOMOGRAPHY)
    line(block, sof=True)
    with pytest.raises(b.Ambiguous):
        line(block)


def test_second_points_commit_keeps_the_first_edit():
    block = ready_block(frame_lines=2)
    points = ellipse(300, 1, 100)
    moved = [(x + 2560, y) for x, y in points]
    block.write(b.POINT + 2 * 3, moved[3][0] & 0xFFFFFF)
    block.write(b.POINT + 2 * 3 + 1, moved[3][1] & 0xFFFFFF)
    line(block, sof=True)
    line(block)
    commit(block, b.COMMIT_POINTS)
    block.write(b.POINT + 2 * 9, moved[9][0] & 0xFFFFFF)
    block.write(b.POINT + 2 * 9 + 1, moved[9][1] & 0xFFFFFF)
    line(block, sof=True)
    line(block)
    commit(block, b.COMMIT_POINTS)
    active = block.point_banks[block.shadow_bank ^ 1]
    assert active[3] == moved[3] and active[9] == moved[9]
    assert active[4] == points[4]


# ----------------------------------------------------------------------------
# Drops and resets
# ----------------------------------------------------------------------------
def test_drop_count_counts_lines_and_clears_on_write():
    block = b.Block()
    block.write(b.FRAME_LINES, 2)
    for w in range(4):
        write_window(block, w, ellipse(150 + 250 * w, 101, 100))
        block.write(b.REACH + w, 7)
    block.write(b.CONTROL, 0xF)
    commit(block)
    for sof in (1, 0, 1, 0):
        line(block, sof=bool(sof))
    assert block.read(b.DROP_COUNT) == 3
    assert block.read(b.STATUS) & b.SLOT_DROP
    assert not block.read(b.STATUS) & b.CROSS_DROP
    block.write(b.DROP_COUNT, 0)
    assert block.read(b.DROP_COUNT) == 0


def test_drop_count_saturates():
    block = b.Block()
    block.drop_count = 0xFFFE
    plan = f.Schedule(0, [], 3, [0] * 17)
    block._count_drops(b.Preparation(0, None, plan))
    block._count_drops(b.Preparation(0, None, plan))
    assert block.read(b.DROP_COUNT) == 0xFFFF


def test_core_reset_clears_the_table_and_keeps_curves():
    block = ready_block(frame_lines=2)
    for sof in (1, 0, 1):
        line(block, sof=bool(sof))
    block.core_reset()
    assert block.read(b.STATUS) == 0
    assert block.curves[0][0] is not None
    block.write(b.FRAME_LINES, 2)
    for sof in (1, 0, 1, 0):
        assert not drawn(line(block, sof=bool(sof)))


def test_more_crossings_than_slots_sets_cross_drop():
    from model.geometry import zigzag
    block = b.Block()
    block.write(b.FRAME_LINES, 2)
    for w in range(4):
        write_window(block, w, zigzag(20 + 30 * w, 440 - 20 * w, 2, 4 + w))
    block.write(b.CONTROL, 0xF)
    block.write(b.FRAME_LINES, 3)
    commit(block)
    for sof in (1, 0, 0, 1, 0, 0):
        line(block, sof=bool(sof))
    assert block.read(b.STATUS) & (b.SLOT_DROP | b.CROSS_DROP) \
        == b.SLOT_DROP | b.CROSS_DROP


def test_unwritten_curve_entry_is_refused():
    block = b.Block()
    block.write(b.FRAME_LINES, 2)
    for i, (x, y) in enumerate(ellipse(300, 1, 100)):
        block.write(b.POINT + 2 * i, x & 0xFFFFFF)
        block.write(b.POINT + 2 * i + 1, y & 0xFFFFFF)
    block.write(b.CONTROL, 1)
    commit(block)
    line(block, sof=True)
    line(block)
    with pytest.raises(ValueError):
        line(block, sof=True)


def test_start_of_frame_after_a_short_last_line_is_unprepared():
    block = ready_block(frame_lines=3)
    for sof in (1, 0, 0, 1, 0):
        line(block, sof=bool(sof))
    line(block, count=16)
    block.write(b.STATUS, 0x3F)
    assert not drawn(line(block, sof=True))
    assert block.read(b.STATUS) & 0x3F == b.LINE_UNPREPARED


def test_reach_writes_are_clamped():
    block = b.Block()
    for written, held in ((0, 1), (1, 1), (10, 10), (11, 10), (15, 10), (0x17, 7)):
        block.write(b.REACH + 2, written)
        assert block.read(b.REACH + 2) == held
