# ============================================================================
# block.py : register, table and frame behaviour at event level
# ============================================================================

from .function import (CURVE_ENTRIES, EVALS_PER_TILE, IDENTITY, POINTS, SLOTS, TILES, WINDOWS,
                       falloff, flatten, line_minimum_and_parity,
                       schedule, to_signed)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID = 0x0000
CONFIG = 0x0001
CONTROL = 0x0002
FRAME_LINES = 0x0003
COMMIT = 0x0004
STATUS = 0x0005
DROP_COUNT = 0x0006
REACH = 0x0010
HOMOGRAPHY = 0x0020
POINT = 0x0100
CURVE = 0x1000

ID_VALUE = 0x574D5201
CONFIG_VALUE = EVALS_PER_TILE | (TILES << 8) | (SLOTS << 16)

COMMIT_POINTS = 1
COMMIT_HOMOGRAPHY = 2

SOF_EARLY = 1 << 0
LINE_EXTRA = 1 << 1
LINE_UNPREPARED = 1 << 2
WRITE_REJECTED = 1 << 3
SLOT_DROP = 1 << 4
CROSS_DROP = 1 << 5
STICKY_MASK = 0x3F
COMMIT_PENDING = 1 << 16
FLATTEN_BUSY = 1 << 17
TABLE_WAITING = 1 << 18
TABLE_ACTIVE = 1 << 19

RESET_FRAME_LINES = 2160
RESET_REACH = 4
REACH_LOW = 1
REACH_HIGH = 10
MAX_LINE = 4095

# ----------------------------------------------------------------------------
# Preparation timing
# ----------------------------------------------------------------------------
# A preparation ends within PREP_CYCLES of its line start, plus one cycle for
# each curve write that takes a spine slot meanwhile; PREP_ALLOWANCE covers
# the curve writes that the register port can deliver in one line.
PREP_CYCLES = 2 * 256 + SLOTS + 32
PREP_ALLOWANCE = 64
PREP_DONE = PREP_CYCLES + PREP_ALLOWANCE

# The first scan reads all 256 records before any slot is known, so no
# preparation ends sooner than this.
PREP_FLOOR = 256


class Ambiguous(Exception):
    """The outcome depends on timing that the case does not fix."""


class Settings:
    __slots__ = ("enables", "reaches")

    def __init__(self, enables, reaches):
        self.enables = enables
        self.reaches = tuple(reaches)


class Table:
    __slots__ = ("records", "settings")

    def __init__(self, records, settings):
        self.records = records
        self.settings = settings


class Preparation:
    __slots__ = ("line", "settings", "schedule", "elapsed_min",
                 "elapsed_max", "counted")

    def __init__(self, line, settings, plan):
        self.line = line
        self.settings = settings
        self.schedule = plan
        self.elapsed_min = 0
        self.elapsed_max = 0
        self.counted = False

    @property
    def done(self):
        return self.elapsed_min >= PREP_DONE

    @property
    def abandoned(self):
        return self.elapsed_max < PREP_FLOOR


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
class Block:
    """Malindi-WMR seen at its ports, one event at a time.

    Register accesses, video commands, pass completions and resets are
    applied in the order in which they are called. The caller fences every
    event whose effect depends on timing; where the model can tell that an
    outcome still depends on timing it raises Ambiguous.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.curves = [[None] * CURVE_ENTRIES for _ in range(WINDOWS)]
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def core_reset(self):
        self.control = 0
        self.frame_lines = RESET_FRAME_LINES
        self.sticky = 0
        self.drop_count = 0
        self.reach = [RESET_REACH] * WINDOWS
        self.shadow = [list(IDENTITY) for _ in range(WINDOWS)]
        self.committed = [list(IDENTITY) for _ in range(WINDOWS)]
        self.staged_x = 0

        # Control point SRAM contents survive, but which bank is active
        # after the reset is not stated, so both are taken as unknown.
        self.point_banks = [[None] * POINTS, [None] * POINTS]
        self.shadow_bank = 1

        self.pending = 0
        self.running = None
        self.waiting = None
        self.active = None
        self.active_settings = Settings(0, [RESET_REACH] * WINDOWS)

        self.line_known = False
        self.line_number = 0
        self.after_eol = True
        self.line_on = False
        self.line_settings = None
        self.line_slots = []
        self.x = 0
        self.prep = None

    def cfg_reset(self):
        # Only the clk_cfg side; the core state is kept.
        pass

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------
    def status(self):
        value = self.sticky
        if self.pending:
            value |= COMMIT_PENDING
        if self.running is not None:
            value |= FLATTEN_BUSY
        if self.waiting is not None:
            value |= TABLE_WAITING
        if self.active is not None:
            value |= TABLE_ACTIVE
        return value

    def read(self, addr):
        if addr in (STATUS, DROP_COUNT):
            self._settle_drops()
        if addr == ID:
            return ID_VALUE
        if addr == CONFIG:
            return CONFIG_VALUE
        if addr == CONTROL:
            return self.control
        if addr == FRAME_LINES:
            return self.frame_lines
        if addr == STATUS:
            return self.status()
        if addr == DROP_COUNT:
            return self.drop_count
        if REACH <= addr < REACH + WINDOWS:
            return self.reach[addr - REACH]
        homography = self._homography_slot(addr)
        if homography is not None:
            w, k = homography
            return self.shadow[w][k] & 0xFFFFFFFF
        return 0

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CONTROL:
            if self._reject():
                return
            self.control = data & 0xF
        elif addr == FRAME_LINES:
            self.frame_lines = data & 0xFFF
        elif addr == COMMIT:
            self.pending |= data & (COMMIT_POINTS | COMMIT_HOMOGRAPHY)
            self._try_start()
        elif addr == STATUS:
            self._settle_drops()
            self.sticky &= ~(data & STICKY_MASK)
        elif addr == DROP_COUNT:
            self._settle_drops()
            self.drop_count = 0
        elif REACH <= addr < REACH + WINDOWS:
            if self._reject():
                return
            self.reach[addr - REACH] = min(max(data & 0xF, REACH_LOW), REACH_HIGH)
        elif self._homography_slot(addr) is not None:
            if self._reject():
                return
            w, k = self._homography_slot(addr)
            self.shadow[w][k] = to_signed(data, 32)
        elif POINT <= addr < POINT + 2 * POINTS:
            if self._reject():
                return
            index, is_y = divmod(addr - POINT, 2)
            if not is_y:
                self.staged_x = to_signed(data & 0xFFFFFF, 24)
                return

            # A point write during a pass after POINTS waits for its end.
            if self.running is not None and self.running[0]:
                self.finish_pass()
            bank = self.point_banks[self.shadow_bank]
            bank[index] = (self.staged_x, to_signed(data & 0xFFFFFF, 24))
        elif CURVE <= addr < CURVE + WINDOWS * CURVE_ENTRIES:
            w, e = divmod(addr - CURVE, CURVE_ENTRIES)
            self.curves[w][e] = data

    @staticmethod
    def _homography_slot(addr):
        offset = addr - HOMOGRAPHY
        if 0 <= offset < 16 * WINDOWS and offset % 16 < 9:
            return offset // 16, offset % 16
        return None

    def _reject(self):
        if self.pending:
            self.sticky |= WRITE_REJECTED
            return True
        return False

    # ------------------------------------------------------------------
    # Commits and passes
    # ------------------------------------------------------------------
    def _try_start(self):
        if not self.pending or self.running is not None \
                or self.waiting is not None:
            return
        swap = bool(self.pending & COMMIT_POINTS)
        if swap:
            self.shadow_bank ^= 1
            active = self.point_banks[self.shadow_bank ^ 1]
            self.point_banks[self.shadow_bank] = list(active)
        if self.pending & COMMIT_HOMOGRAPHY:
            self.committed = [list(h) for h in self.shadow]
        settings = Settings(self.control, self.reach)
        self.pending = 0

        # Writes that reach the pass's inputs after its start go to the
        # shadow bank or the shadow homographies, so the table can be
        # formed now and held until the pass is seen to end.
        points = self.point_banks[self.shadow_bank ^ 1]
        records = flatten(points, self.committed, self.strict)
        self.running = (swap, Table(records, settings))

    def finish_pass(self):
        if self.running is None:
            return
        self.waiting = self.running[1]
        self.running = None

    def _boundary(self):
        if self.running is not None:
            raise Ambiguous("frame boundary while a flattener pass may run")
        if self.waiting is not None:
            self.active = self.waiting
            self.active_settings = self.waiting.settings
            self.waiting = None
        self._try_start()

    # ------------------------------------------------------------------
    # Preparation
    # ------------------------------------------------------------------
    def _count_drops(self, prep):
        if prep.counted:
            return
        prep.counted = True
        if prep.schedule.slot_drop:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.sticky |= SLOT_DROP
        if prep.schedule.cross_drop:
            self.sticky |= CROSS_DROP

    def _settle_drops(self):
        prep = self.prep
        if prep is None or prep.counted or not prep.schedule.slot_drop:
            return
        if prep.done:
            self._count_drops(prep)
        else:
            raise Ambiguous("drop status read while its preparation may run")

    def _resolve_prep(self, next_known, next_number):
        """The preparation held at a line start, or None."""
        prep = self.prep
        if prep is None:
            return None
        if prep.done:
            self._count_drops(prep)
            return prep
        if prep.abandoned:
            return None
        matters = (next_known and prep.line == next_number) \
            or prep.schedule.slot_drop
        if matters:
            raise Ambiguous(
                f"line start {prep.elapsed_min} to {prep.elapsed_max} "
                f"cycles after the preparation of line {prep.line} began")
        return None

    # ------------------------------------------------------------------
    # Video
    # ------------------------------------------------------------------
    def _line_start(self, sof):
        previous_known = self.line_known
        previous = self.line_number
        if sof:
            known, number = True, 0
        elif previous_known:
            known, number = True, min(previous + 1, MAX_LINE)
        else:
            known, number = False, 0
        prep = self._resolve_prep(known, number)

        on = known and prep is not None and prep.line == number
        if on:
            self.line_settings = prep.settings
            self.line_slots = prep.schedule.slots
        else:
            self.line_settings = None
            self.line_slots = []
            if sof and previous_known and previous + 1 < self.frame_lines:
                self.sticky |= SOF_EARLY
            elif not sof and previous_known \
                    and previous + 1 >= self.frame_lines:
                self.sticky |= LINE_EXTRA
            else:
                self.sticky |= LINE_UNPREPARED
        self.line_on = on
        self.line_known = known
        self.line_number = number
        self.x = 0

        self.prep = None
        if known:
            line = number + 1 if number + 1 < self.frame_lines else 0
            if line == 0:
                self._boundary()
            settings = self.active_settings
            table = self.active.records if self.active is not None else None
            plan = schedule(table, settings.enables, settings.reaches, line,
                            self.strict)
            self.prep = Preparation(line, settings, plan)

    def pixels(self, count, sof, eol, paced):
        """Alphas (48-bit words) of count valid pixels sent as one run."""
        if count <= 0:
            raise ValueError("a run needs at least one pixel")
        if sof or self.after_eol:
            self._line_start(sof)
        alphas = self._alphas(count)
        self.after_eol = eol
        if self.prep is not None:
            self.prep.elapsed_min += count
            self.prep.elapsed_max = float("inf") if paced \
                else self.prep.elapsed_max + count
        return alphas

    def gap(self, cycles):
        if self.prep is not None:
            self.prep.elapsed_min += cycles
            self.prep.elapsed_max += cycles

    def wait(self):
        if self.prep is not None:
            self.prep.elapsed_max = float("inf")

    def mark(self):
        if self.prep is not None and self.prep.done:
            self._count_drops(self.prep)

    def _alphas(self, count):
        first = self.x
        self.x += count
        if not self.line_on or not self.line_settings.enables:
            return [0] * count
        settings = self.line_settings
        enabled = [w for w in range(WINDOWS) if settings.enables >> w & 1]
        minimum, parity = line_minimum_and_parity(self.line_slots, first,
                                                  count, self.strict)
        words = [0] * count
        for w in enabled:
            curve = self.curves[w]
            reach = settings.reaches[w]
            mins = minimum[w]
            bits = parity[w]
            for i in range(count):
                words[i] |= falloff(mins[i], bits[i], reach, curve) << (12 * w)
        return words
