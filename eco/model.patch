diff --git a/model/block.py b/model/block.py
index 314d16e..42ff1e2 100644
--- a/model/block.py
+++ b/model/block.py
@@ -2,7 +2,7 @@
 # block.py : register, table and frame behaviour at event level
 # ============================================================================
 
-from .function import (CURVE_ENTRIES, EVALS_PER_TILE, IDENTITY, POINTS, SLOTS, TILES, WINDOWS,
+from .function import (ALPHA_MAX, CURVE_ENTRIES, EVALS_PER_TILE, IDENTITY, POINTS, SLOTS, TILES, WINDOWS,
                        falloff, flatten, line_minimum_and_parity,
                        schedule, to_signed)
 
@@ -45,6 +45,10 @@ REACH_LOW = 1
 REACH_HIGH = 10
 MAX_LINE = 4095
 
+CONTROL_ENABLE = 0x0F
+CONTROL_INVERT = 0xF0
+CONTROL_MASK = CONTROL_ENABLE | CONTROL_INVERT
+
 # ----------------------------------------------------------------------------
 # Preparation timing
 # ----------------------------------------------------------------------------
@@ -65,11 +69,12 @@ class Ambiguous(Exception):
 
 
 class Settings:
-    __slots__ = ("enables", "reaches")
+    __slots__ = ("enables", "reaches", "inverts")
 
-    def __init__(self, enables, reaches):
+    def __init__(self, enables, reaches, inverts=0):
         self.enables = enables
         self.reaches = tuple(reaches)
+        self.inverts = inverts
 
 
 class Table:
@@ -198,7 +203,7 @@ class Block:
         if addr == CONTROL:
             if self._reject():
                 return
-            self.control = data & 0xF
+            self.control = data & CONTROL_MASK
         elif addr == FRAME_LINES:
             self.frame_lines = data & 0xFFF
         elif addr == COMMIT:
@@ -263,7 +268,8 @@ class Block:
             self.point_banks[self.shadow_bank] = list(active)
         if self.pending & COMMIT_HOMOGRAPHY:
             self.committed = [list(h) for h in self.shadow]
-        settings = Settings(self.control, self.reach)
+        settings = Settings(self.control & CONTROL_ENABLE, self.reach,
+                            (self.control & CONTROL_INVERT) >> 4)
         self.pending = 0
 
         # Writes that reach the pass's inputs after its start go to the
@@ -414,6 +420,10 @@ class Block:
             reach = settings.reaches[w]
             mins = minimum[w]
             bits = parity[w]
+            invert = settings.inverts >> w & 1
             for i in range(count):
-                words[i] |= falloff(mins[i], bits[i], reach, curve) << (12 * w)
+                alpha = falloff(mins[i], bits[i], reach, curve)
+                if invert:
+                    alpha = ALPHA_MAX - alpha
+                words[i] |= alpha << (12 * w)
         return words
diff --git a/model/cases.py b/model/cases.py
index f57b356..151e6e1 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -221,9 +221,9 @@ SHORT_GAP = 450
 STICKY = b.STICKY_MASK
 
 
-def setup_windows(case, windows, frame_lines):
+def setup_windows(case, windows, frame_lines, invert=0):
     """Registers for windows {w: (points, homography, reach)}, without
-    curves."""
+    curves. invert gives the INVERT bits of CONTROL."""
     case.write(b.FRAME_LINES, frame_lines)
     enables = 0
     for w, (points, matrix, reach) in sorted(windows.items()):
@@ -231,15 +231,15 @@ def setup_windows(case, windows, frame_lines):
         case.write(b.REACH + w, reach)
         case.points(w, points)
         case.homography(w, matrix)
-    case.write(b.CONTROL, enables)
+    case.write(b.CONTROL, enables | invert << 4)
     return enables
 
 
-def first_table(case, windows, frame_lines, curves=None):
+def first_table(case, windows, frame_lines, curves=None, invert=0):
     """Set-up and first commit. The curves are written while its pass runs.
     Returns the register mark of the waiting table."""
     case.note("set-up and first commit; curves written during the pass")
-    setup_windows(case, windows, frame_lines)
+    setup_windows(case, windows, frame_lines, invert)
     case.commit()
     for w in sorted(windows):
         case.curve(w, curves[w] if curves else soft_curve())
@@ -261,10 +261,10 @@ def plain_frame(case, lines, pace=1, ready=None):
         plain_line(case, sof=int(i == 0), pace=pace)
 
 
-def begin(case, windows, frame_lines, curves=None, pace=1):
+def begin(case, windows, frame_lines, curves=None, pace=1, invert=0):
     """Set-up, first table, and frame 0, which takes it. The lines of frame
     0 before its last run during the set-up: they are off in any case."""
-    ready = first_table(case, windows, frame_lines, curves)
+    ready = first_table(case, windows, frame_lines, curves, invert)
     case.note("frame 0 takes the first table at its last line")
     plain_frame(case, frame_lines, pace=pace, ready=ready)
 
@@ -279,18 +279,12 @@ def status_check(case, expect, clear=True):
     case.video_waits()
 
 
-def reset_fenced(case, core, cfg, cycles):
-    case.gap(64)
-    case.registers_wait()
-    case.video_waits()
-    case.reset(core, cfg, cycles)
-
-
 # ----------------------------------------------------------------------------
 # workload
 # ----------------------------------------------------------------------------
 def case_workload():
-    case = Case("workload", "sustained 3,840-pixel lines, four windows")
+    case = Case("workload", "sustained 3,840-pixel lines, four windows, "
+                "all four inverted")
     frame_lines = 2
     width = 3840
     windows = {
@@ -303,7 +297,7 @@ def case_workload():
     curves = {0: soft_curve(), 1: soft_curve(edge=3000, shape=0.5),
               2: soft_curve(edge=1024, inner_top=3500, shape=2.0),
               3: random_curve(random.Random(11))}
-    ready = first_table(case, windows, frame_lines, curves)
+    ready = first_table(case, windows, frame_lines, curves, invert=0xF)
 
     case.note("frame 0 takes the table at its last line and frame 1 is "
               "drawn, all lines without gaps")
@@ -404,12 +398,13 @@ def case_gaps():
 # frames
 # ----------------------------------------------------------------------------
 def case_frames():
-    case = Case("frames", "short and long frames, line 0, off lines")
+    case = Case("frames", "short and long frames, line 0, off lines, "
+                "windows 0 and 2 inverted")
     lines = 3
     windows = {0: (ellipse(100, 2, 60), IDENTITY, 5),
                2: (ellipse(190, -20, 50, 30, angle=0.5), IDENTITY, 4),
                1: (ellipse(128, 1030, 70, 40), IDENTITY, 6)}
-    begin(case, windows, lines)
+    begin(case, windows, lines, invert=0x5)
     case.note("frame 1 drawn, line 0 included")
     plain_frame(case, lines)
     status_check(case, b.LINE_UNPREPARED)
@@ -672,6 +667,108 @@ def case_far():
     return case
 
 
+# ----------------------------------------------------------------------------
+# invert
+# ----------------------------------------------------------------------------
+INVERT_WINDOWS = {0: (ellipse(60, 1, 45), IDENTITY, 3),
+                  1: (ellipse(150, 2, 50, 30, angle=0.4), IDENTITY, 2),
+                  2: (ellipse(215, -8, 30, 20), IDENTITY, 3),
+                  3: (ellipse(128, 1, 110, 70), IDENTITY, 4)}
+LONG = 1000
+
+
+def case_invert():
+    case = Case("invert", "each window inverted alone, INVERT written in "
+                "mid-frame and while a commit is pending, an early start of "
+                "frame after a new table")
+    lines = 3
+    curves = {0: soft_curve(), 1: soft_curve(edge=1500, shape=0.6),
+              2: random_curve(random.Random(23)),
+              3: soft_curve(edge=3000, inner_top=3800, shape=1.8)}
+    enables = 0xF
+
+    case.note("table 1: every window enabled, window 0 inverted")
+    ready = first_table(case, INVERT_WINDOWS, lines, curves, invert=0x1)
+    plain_frame(case, lines, ready=ready)
+    plain_frame(case, lines)
+
+    case.note("INVERT of window 1 written once line 0 of frame 2 has begun "
+              "and committed; frame 2 keeps table 1 to its end")
+    started = case.vid_mark()
+    plain_line(case, sof=1)
+    case.reg_after(started)
+    case.write(b.CONTROL, enables | 0x2 << 4)
+    case.commit(b.COMMIT_HOMOGRAPHY)
+    case.note("CONTROL written during the pass reaches the register but not "
+              "table 2")
+    case.write(b.CONTROL, enables | 0x4 << 4)
+    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
+
+    case.note("a commit while table 2 waits stays pending and rejects a "
+              "CONTROL write")
+    case.commit(b.COMMIT_HOMOGRAPHY)
+    case.check(b.STATUS, BUSY_MASK | b.WRITE_REJECTED,
+               b.COMMIT_PENDING | b.TABLE_WAITING)
+    case.write(b.CONTROL, enables | 0x8 << 4)
+    case.check(b.CONTROL, 0xFFFFFFFF, enables | 0x4 << 4)
+    case.check(b.STATUS, BUSY_MASK | b.WRITE_REJECTED,
+               b.WRITE_REJECTED | b.COMMIT_PENDING | b.TABLE_WAITING)
+    ready = case.reg_mark()
+    plain_line(case)
+    case.vid_after(ready)
+    case.note("the last line of frame 2, 1,000 paced pixels long, takes "
+              "table 2 while its own pixels run, and starts the pending pass, "
+              "which captures window 2's INVERT for table 3. Curve entries "
+              "are written again with the values that they hold, so that "
+              "their spine slots meet line 0's loads and settings")
+    started = case.vid_mark()
+    plain_line(case, count=LONG)
+    case.reg_after(started)
+    for w in range(WINDOWS):
+        for e in range(128 - 6, 128 + 6):
+            case.write(b.CURVE + 256 * w + e, curves[w][e])
+    plain_line(case, sof=1)
+    plain_line(case)
+    case.poll(b.STATUS, BUSY_MASK, TABLE_READY)
+    ready = case.reg_mark()
+
+    case.note("the last line of frame 3 takes table 3 and a start of frame "
+              "200 cycles later abandons line 0's preparation: line 0 is "
+              "off, lines 1 and 2 use table 3")
+    case.vid_after(ready)
+    case.line(200, pace=0)
+    case.line(SHORT, sof=1, pace=0)
+    case.gap(SHORT_GAP)
+    plain_line(case)
+    plain_line(case)
+    status_check(case, b.LINE_UNPREPARED | b.WRITE_REJECTED)
+
+    case.note("table 4 with window 3 inverted")
+    case.write(b.CONTROL, enables | 0x8 << 4)
+    case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
+    ready = case.reg_mark()
+    plain_line(case, sof=1)
+    plain_line(case)
+    case.note("the last line of frame 5, without end of line, takes table 4, "
+              "and line 0 starts at the start of frame that follows it")
+    case.vid_after(ready)
+    case.line(LONG, pace=0, eol=False)
+    case.gap(SHORT_GAP)
+    plain_frame(case, lines)
+
+    case.note("window 3 inverted over an early start of frame, a line past "
+              "FRAME_LINES and an unprepared line: every alpha 0")
+    plain_line(case, sof=1)
+    plain_frame(case, lines + 1)
+    status_check(case, b.SOF_EARLY | b.LINE_EXTRA)
+    plain_line(case, sof=1)
+    case.line(16, pace=0)
+    plain_line(case)
+    plain_line(case, sof=1)
+    status_check(case, b.LINE_UNPREPARED)
+    return case
+
+
 # ----------------------------------------------------------------------------
 # resets
 # ----------------------------------------------------------------------------
@@ -680,14 +777,15 @@ RESET_WINDOWS = {0: (ellipse(120, 2, 70), IDENTITY, 5),
 
 
 def after_core_reset(case, lines):
-    case.note("after the core reset: registers at reset values, no table, "
-              "every alpha 0 with the windows enabled again")
+    case.note("after the core reset, from its first cycle: registers at "
+              "reset values, no table, every alpha 0 with the windows "
+              "enabled and inverted again")
     case.check(b.STATUS, 0xFFFFFFFF, 0)
     case.check(b.FRAME_LINES, 0xFFFFFFFF, 2160)
     case.check(b.CONTROL, 0xFFFFFFFF, 0)
     case.check(b.HOMOGRAPHY + 0, 0xFFFFFFFF, 0x00100000)
     case.write(b.FRAME_LINES, lines)
-    case.write(b.CONTROL, 0x5)
+    case.write(b.CONTROL, 0xF5)
     case.video_waits()
     plain_line(case)
     plain_frame(case, lines)
@@ -696,19 +794,25 @@ def after_core_reset(case, lines):
 
 
 def case_reset_core():
-    case = Case("reset_core", "core reset with a table waiting and a commit "
-                "pending")
+    case = Case("reset_core", "core reset in mid-line with a table waiting "
+                "and a commit pending, every INVERT bit set")
     lines = 2
-    begin(case, RESET_WINDOWS, lines)
+    case.note("windows 0 and 2 enabled and inverted, windows 1 and 3 "
+              "inverted but not enabled")
+    begin(case, RESET_WINDOWS, lines, invert=0xF)
     plain_frame(case, lines)
 
-    case.note("mid-frame, with a table waiting and a commit pending")
+    case.note("a table waiting and a commit pending, then the core reset "
+              "in line 0 of a frame with its pixels in flight")
     plain_line(case, sof=1)
+    plain_line(case)
     case.registers_wait()
     case.homography(0, similarity(1.0, 0, 30, 0))
     case.commit_and_wait(b.COMMIT_HOMOGRAPHY)
     case.commit(b.COMMIT_HOMOGRAPHY)
-    reset_fenced(case, 1, 0, 32)
+    case.video_waits()
+    case.line(SHORT, sof=1, pace=1, eol=False)
+    case.reset(1, 0, 32)
     after_core_reset(case, lines)
     return case
 
@@ -724,22 +828,27 @@ def case_reset_cfg():
     case.check(b.FRAME_LINES, 0xFFFFFFFF, 2160)
     case.check(b.CONTROL, 0xFFFFFFFF, 0)
     case.check(b.REACH + 1, 0xFFFFFFFF, 4)
-    case.note("core registers written, then a register-port reset at its "
-              "minimum length, which keeps them; every alpha 0")
-    case.write(b.FRAME_LINES, lines)
+    case.note("core registers written and a table taken with window 0 "
+              "inverted and window 2 not")
     case.write(b.REACH + 1, 7)
     case.homography(1, similarity(1.0, 0.3, 4, 5))
-    case.write(b.CONTROL, 0x2)
-    case.video_waits()
-    plain_line(case)
+    ready = first_table(case, RESET_WINDOWS, lines, invert=0x1)
+    case.note("frame 0 takes the table at its last line")
+    plain_frame(case, lines, ready=ready)
     plain_frame(case, lines)
-    reset_fenced(case, 0, 1, 4)
+
+    case.note("register-port reset at its minimum length as line 0 ends, "
+              "with its pixels in flight; the registers and the table are "
+              "kept, from the first cycle after the reset")
+    case.line(SHORT, sof=1, pace=1)
+    case.reset(0, 1, 4)
+    case.check(b.CONTROL, 0xFFFFFFFF, 0x15)
     case.check(b.FRAME_LINES, 0xFFFFFFFF, lines)
     case.check(b.REACH + 1, 0xFFFFFFFF, 7)
     case.check(b.HOMOGRAPHY + 16 + 1, 0xFFFFFFFF,
                similarity(1.0, 0.3, 4, 5)[1])
-    case.check(b.CONTROL, 0xFFFFFFFF, 0x2)
-    case.video_waits()
+    case.gap(SHORT_GAP)
+    plain_line(case)
     plain_frame(case, lines)
     status_check(case, b.LINE_UNPREPARED)
     return case
@@ -759,6 +868,7 @@ CASES = {
     "far": case_far,
     "reset_core": case_reset_core,
     "reset_cfg": case_reset_cfg,
+    "invert": case_invert,
 }
 
 
diff --git a/model/tests/test_block.py b/model/tests/test_block.py
index 6f962c9..16b1bdf 100644
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -64,7 +64,7 @@ def test_register_fields_are_masked():
     block.write(b.CONTROL, 0xFFFFFFF5)
     block.write(b.FRAME_LINES, 0x1234)
     block.write(b.REACH + 2, 0x1A)
-    assert block.read(b.CONTROL) == 5
+    assert block.read(b.CONTROL) == 0xF5
     assert block.read(b.FRAME_LINES) == 0x234
     assert block.read(b.REACH + 2) == 0xA
 
diff --git a/model/tests/test_invert.py b/model/tests/test_invert.py
new file mode 100644
index 0000000..35e9fef
--- /dev/null
+++ b/model/tests/test_invert.py
@@ -0,0 +1,193 @@
+# ============================================================================
+# test_invert.py : window invert rules of the model
+# ============================================================================
+
+from model import block as b
+from model.function import ALPHA_MAX
+from model.geometry import ellipse, soft_curve
+
+LINE = 700
+WINDOWS = {0: ellipse(150, 1, 90), 1: ellipse(400, 2, 60, 40),
+           2: ellipse(560, 0, 50), 3: ellipse(300, 3, 200, 30)}
+
+
+def line(block, sof=False, count=LINE):
+    return block.pixels(count, sof, True, False)
+
+
+def window_alphas(words, window):
+    return [word >> (12 * window) & ALPHA_MAX for word in words]
+
+
+def commit(block, bits=b.COMMIT_POINTS | b.COMMIT_HOMOGRAPHY):
+    block.write(b.COMMIT, bits)
+    block.finish_pass()
+
+
+def ready_block(control, frame_lines=3):
+    """Four windows, first table waiting with CONTROL at control."""
+    block = b.Block()
+    block.write(b.FRAME_LINES, frame_lines)
+    for w, points in WINDOWS.items():
+        for i, (x, y) in enumerate(points):
+            index = 24 * w + i
+            block.write(b.POINT + 2 * index, x & 0xFFFFFF)
+            block.write(b.POINT + 2 * index + 1, y & 0xFFFFFF)
+        for e, value in enumerate(soft_curve(edge=1000 + 600 * w)):
+            block.write(b.CURVE + 256 * w + e, value)
+    block.write(b.CONTROL, control)
+    commit(block)
+    return block
+
+
+def frame(block, lines=3, first_sof=True):
+    return [line(block, sof=first_sof and i == 0) for i in range(lines)]
+
+
+def drawn_frame(control):
+    """Frame 1 of a block whose first table has CONTROL at control."""
+    block = ready_block(control)
+    frame(block)
+    return frame(block)
+
+
+def flat(lines):
+    return [word for words in lines for word in words]
+
+
+# ----------------------------------------------------------------------------
+# Register
+# ----------------------------------------------------------------------------
+def test_invert_resets_to_zero_and_reads_back():
+    block = b.Block()
+    assert block.read(b.CONTROL) == 0
+    block.write(b.CONTROL, 0xA5)
+    assert block.read(b.CONTROL) == 0xA5
+    block.core_reset()
+    assert block.read(b.CONTROL) == 0
+
+
+def test_invert_write_is_rejected_while_a_commit_is_pending():
+    block = ready_block(0x1F)
+    block.write(b.COMMIT, b.COMMIT_HOMOGRAPHY)
+    assert block.read(b.STATUS) & b.COMMIT_PENDING
+    block.write(b.CONTROL, 0x2F)
+    assert block.read(b.CONTROL) == 0x1F
+    assert block.read(b.STATUS) & b.WRITE_REJECTED
+
+
+def test_register_port_reset_keeps_invert():
+    block = ready_block(0x3F)
+    block.cfg_reset()
+    assert block.read(b.CONTROL) == 0x3F
+
+
+# ----------------------------------------------------------------------------
+# Alphas
+# ----------------------------------------------------------------------------
+def test_inverted_window_gives_4095_minus_its_alpha():
+    plain = flat(drawn_frame(0x0F))
+    for w in range(4):
+        inverted = flat(drawn_frame(0x0F | 0x10 << w))
+        for v in range(4):
+            expected = window_alphas(plain, v)
+            if v == w:
+                expected = [ALPHA_MAX - a for a in expected]
+            assert window_alphas(inverted, v) == expected
+    every = flat(drawn_frame(0xFF))
+    for v in range(4):
+        assert window_alphas(every, v) == \
+            [ALPHA_MAX - a for a in window_alphas(plain, v)]
+
+
+def test_inverted_window_that_is_not_enabled_stays_zero():
+    words = flat(drawn_frame(0xF7))
+    assert not any(window_alphas(words, 3))
+    assert any(window_alphas(words, 0))
+
+
+# ----------------------------------------------------------------------------
+# Capture and frame boundary
+# ----------------------------------------------------------------------------
+def test_invert_is_captured_at_the_start_of_the_pass():
+    block = ready_block(0x0F)
+    frame(block)
+    block.write(b.CONTROL, 0x1F)
+    block.write(b.COMMIT, b.COMMIT_HOMOGRAPHY)
+    block.write(b.CONTROL, 0x2F)
+    assert block.running[1].settings.inverts == 0x1
+    block.finish_pass()
+    frame(block)
+    inverted = frame(block)
+    assert window_alphas(flat(inverted), 1) == \
+        window_alphas(flat(drawn_frame(0x0F)), 1)
+    assert window_alphas(flat(inverted), 0) == \
+        [ALPHA_MAX - a for a in window_alphas(flat(drawn_frame(0x0F)), 0)]
+
+
+def test_invert_takes_effect_from_line_0_of_the_next_frame():
+    plain = drawn_frame(0x0F)
+    block = ready_block(0x0F)
+    frame(block)
+    first = line(block, sof=True)
+    block.write(b.CONTROL, 0x1F)
+    commit(block, b.COMMIT_HOMOGRAPHY)
+    rest = [line(block), line(block)]
+    assert [first] + rest == plain
+    after = frame(block)
+    for words, expected in zip(after, plain):
+        assert window_alphas(words, 0) == \
+            [ALPHA_MAX - a for a in window_alphas(expected, 0)]
+
+
+def test_abandoned_line_0_still_uses_the_new_invert():
+    plain = drawn_frame(0x0F)
+    block = ready_block(0x0F)
+    frame(block)
+    line(block, sof=True)
+    block.write(b.CONTROL, 0x4F)
+    commit(block, b.COMMIT_HOMOGRAPHY)
+    line(block)
+    line(block, count=200)
+    block.write(b.STATUS, 0x3F)
+    lines = frame(block)
+    assert not any(lines[0])
+    assert block.read(b.STATUS) & 0x3F == b.LINE_UNPREPARED
+    for words, expected in zip(lines[1:], plain[1:]):
+        assert window_alphas(words, 2) == \
+            [ALPHA_MAX - a for a in window_alphas(expected, 2)]
+        assert window_alphas(words, 1) == window_alphas(expected, 1)
+
+
+# ----------------------------------------------------------------------------
+# Off lines
+# ----------------------------------------------------------------------------
+def test_off_lines_give_zero_for_inverted_windows():
+    block = ready_block(0xFF)
+    frame(block)
+    frame(block)
+    line(block, sof=True)
+    block.write(b.STATUS, 0x3F)
+    assert not any(line(block, sof=True))
+    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY
+    line(block)
+    line(block)
+    assert not any(line(block))
+    assert block.read(b.STATUS) & 0x3F == b.SOF_EARLY | b.LINE_EXTRA
+
+    block.write(b.STATUS, 0x3F)
+    line(block, sof=True)
+    line(block, count=16)
+    assert not any(line(block))
+    assert block.read(b.STATUS) & 0x3F == b.LINE_UNPREPARED
+
+
+def test_lines_after_a_core_reset_give_zero_with_invert_set():
+    block = ready_block(0xFF)
+    frame(block)
+    frame(block)
+    block.core_reset()
+    block.write(b.FRAME_LINES, 3)
+    block.write(b.CONTROL, 0xFF)
+    for _ in range(2):
+        assert not any(flat(frame(block)))
