================================================================================
Malindi-WMR Block Specification
================================================================================

1. Design
================================================================================

Malindi-WMR is the tracked power-window mask rasterizer of a live color-grading
processor. It draws up to four soft-edged windows over a 4K120 video stream
and returns the video with one 12-bit alpha for each window at a fixed
latency. It accepts one pixel a cycle of clk_core (1.485 GHz, 673 ps) with a
valid qualifier and never stalls. Each window is a closed outline of eight
cubic Bezier spans, mapped each frame through the window's homography.

The block has two levels. The evaluator tile ``wmr_tile`` is hardened once
and placed eight times (``u_tile0`` to ``u_tile7``, west to east). The top
``wmr`` holds the register port, the flattener, the line scheduler, the
falloff stage, the video input and output stages, the twelve SRAMs and the
tiles.

Work is split by rate:

* Once a frame, the flattener splits each span into eight chords, maps their
  vertices through the homography and writes one 192-bit segment record for
  each chord into the segment table (256 records).
* Once a line, the scheduler picks up to ``SLOTS`` segments near the next
  line, computes their coefficients for that line and sends them along the
  coefficient spine into the tiles.
* Once a pixel, every evaluator forms the squared distance from the pixel to
  its segment, each tile folds its evaluators into a running minimum and an
  inside parity for each window, and the falloff stage turns the minimum and
  parity into an alpha.

The sizing parameter ``EVALS_PER_TILE`` (package ``wmr_pkg``) sets the
evaluators in each tile. ``SLOTS`` is eight times it. The planned value is 8,
giving 64 segments a pixel.

This specification describes release 1.1, which adds a per-window invert
(CONTROL.INVERT) to release 1.0. The invert lets a window key the outside of
its outline without rewriting its curve, which would tear the picture
because curves are not double-buffered. Release 1.1 changes only the top. The
tile, the latency and the ports are those of release 1.0. Section 12 lists
what release 1.0 lacks. Release 1.2 is a 1.6 GHz grade of release 1.1 with
the same function, and section 13 gives its targets.

2. Number formats
================================================================================

Every value is an integer in the units given below. ``sI.F`` is a two's
complement value with I integer and F fraction bits plus a sign bit, ``uI.F``
is unsigned. All arithmetic is exact integer arithmetic unless a rounding
rule is stated. ``>>`` on a signed value is an arithmetic shift (floor).

The formats in the following table are used throughout.

============================  ===========  =====  ==========================
Quantity                      Format       Bits   Unit of the integer
============================  ===========  =====  ==========================
Vertex coordinate             s15.8        24     1/256 px
Homography coefficient        s11.20       32     2^-20
Direction component ux, uy    s1.16        18     2^-16
Projection t, offset d        s16.16       33     2^-16 px
Chord length                  u16.16       32     2^-16 px
Distance component            u10.6        16     1/64 px
Squared distance              u21.12       33     2^-12 px^2
Root of the minimum           u10.6        16     1/64 px
Curve entry base              u12.4        16     1/16 alpha step
Curve entry slope             s11.4        16     1/16 alpha step
Alpha                         u12          12     alpha step
============================  ===========  =====  ==========================

Pixel (x, y) has its centre at vertex coordinate (256 x, 256 y). x counts the
valid pixels of a line from 0 and y counts lines from the start of frame.
Lines have at most 4,096 pixels and frames at most 4,096 lines.

3. Function
================================================================================

3.1 Control points
--------------------------------------------------------------------------------

Window w (0 to 3) has eight spans s (0 to 7). Span s stores three points
P0, P1 and P2. Its fourth point P3 is P0 of span (s + 1) mod 8, so the outline
is closed. Point p of span s of window w is control point index
``i = 24 w + 3 s + p`` (0 to 95).

3.2 Midpoint subdivision
--------------------------------------------------------------------------------

Each coordinate (x and y separately) of the four points is widened to s15.17
by a left shift of 9. Three levels of midpoint subdivision then give nine
points Q0 to Q8 at t = k/8. One level splits the cubic (A, B, C, D) into
(A, AB, ABC, ABCD) and (ABCD, BCD, CD, D) with ``AB = (A + B) >> 1``,
``BC = (B + C) >> 1``, ``CD = (C + D) >> 1``, ``ABC = (AB + BC) >> 1``,
``BCD = (BC + CD) >> 1`` and ``ABCD = (ABC + BCD) >> 1``. Because the
operands carry nine spare fraction bits, no shift loses a bit. Each point is
then rounded back to s15.8 as ``(q + 256) >> 9``. Chord c of the span joins
Q[c] to Q[c+1].

3.3 Homography
--------------------------------------------------------------------------------

Window w has nine coefficients h0 to h8 (s11.20), row major. For a vertex
(x, y) in s15.8::

    X = h0 x + h1 y + (h2 << 8)
    Y = h3 x + h4 y + (h5 << 8)
    W = h6 x + h7 y + (h8 << 8)

X, Y and W carry 28 fraction bits. If W > 0 the mapped vertex is
``x' = floor(256 X / W)`` and ``y' = floor(256 Y / W)``, each saturated to
-2^22 to 2^22 - 1 (16,384 px either way). If W <= 0 the vertex lies behind
the camera and both coordinates are set to -2^22. The saturation keeps every
chord shorter than 65,536 px and every projection and offset of an on-screen
pixel within s16.16.

The identity homography is h0 = h4 = h8 = 2^20, all others 0.

3.4 Segment setup
--------------------------------------------------------------------------------

For a chord from A = (ax, ay) to B = (bx, by), mapped vertices in s15.8::

    dx   = bx - ax
    dy   = by - ay
    len  = isqrt((dx*dx + dy*dy) << 16)                    u16.16
    ux   = sign(dx) * floor(|dx| << 24 / len)               s1.16
    uy   = sign(dy) * floor(|dy| << 24 / len)               s1.16
    t0   = (-(ax*ux + ay*uy)) >> 8                          s16.16
    d0   = (ax*uy - ay*ux) >> 8                             s16.16
    ymin = min(ay, by)
    ymax = max(ay, by)

``isqrt`` is the integer square root (floor). If len is 0 the chord is a
point, and ux = 65536 and uy = 0 are used so that the distance becomes the
distance to A. t0 and d0 are the projection onto the chord and the signed
perpendicular offset at pixel (0, 0).

The record of chord c of span s of window w is record ``r = 64 w + 8 s + c``.
Its fields are laid out as the following table shows (bits 182 to 191 are 0).
SRAM word k of the record holds bits 64 k + 63 to 64 k.

=======  ======  =====
Field    LSB     Bits
=======  ======  =====
t0       0       33
d0       33      33
ux       66      18
uy       84      18
len      102     32
ymin     134     24
ymax     158     24
=======  ======  =====

3.5 Line scheduling
--------------------------------------------------------------------------------

The scheduler prepares line p during the line before it. Let ``Y = 256 p``.
Only records of windows enabled in the active table settings take part. For
record r of window w with reach exponent R (reach 2^R px):

* The record crosses line p if ``ymin <= Y < ymax``.
* Otherwise its vertical distance is ``dv = ymin - Y`` if Y < ymin, else
  ``Y - ymax``. The record is in reach if ``dv < 2^(R + 8)``.
* Its band is 0 if it crosses, ``1 + (dv >> (R + 4))`` (1 to 16) if it is in
  reach, and it has no band otherwise.

``count[b]`` is the number of records in band b. T is the smallest b for
which ``count[0] + ... + count[b] > SLOTS``, or 17 if there is none. The
quota for band T is ``SLOTS - (count[0] + ... + count[T-1])``. In a second
pass in record order, every record with band < T is loaded, and a record
with band T is loaded while the quota lasts. The k-th loaded record goes into
slot k, and slots from the number loaded up to SLOTS - 1 are loaded as unused.
Slot k is evaluator ``k mod EVALS_PER_TILE`` of tile ``k / EVALS_PER_TILE``.

The coefficients of a loaded record for line p are::

    t_line = t0 + p * uy
    d_line = d0 + p * ux

together with ux, uy, len, the window (r >> 6) and the crossing flag.

If T <= 16 the line dropped a segment in reach or a crossing segment and is
counted in DROP_COUNT, with STATUS.SLOT_DROP set. If T = 0 STATUS.CROSS_DROP
is also set, because the inside parity of that line can be wrong.

Because the last band is filled in record order, segments within 1/16 of the
reach of each other vertically are kept by record order, not by distance.

3.6 Evaluation
--------------------------------------------------------------------------------

An evaluator holds the coefficients of its slot for the current line. For the
pixel x of the line::

    t = t_line + x * ux
    d = d_line - x * uy

In hardware t and d are accumulated, loaded with t_line and d_line at the
first pixel of the line and stepped by ux and -uy at each later valid pixel.
Then::

    along = -t        if t < 0
            t - len   if t > len
            0         otherwise
    a     = min(along >> 10, 65535)          u10.6
    b     = min(|d| >> 10, 65535)            u10.6
    sq    = a*a + b*b                        u21.12, 33 bits
    cross = crossing and (d < 0 if uy > 0 else d > 0)

cross is 1 when the segment crosses the line to the left of the pixel. An
unused slot gives sq = 2^33 - 1 and cross = 0.

3.7 Minimum and parity
--------------------------------------------------------------------------------

For each window w, ``min[w]`` is the least sq of the slots of window w, and
``parity[w]`` is the exclusive OR of their cross bits. The chain starts at
tile 0 with min = 2^33 - 1 and parity = 0. Each tile folds its own slots into
the values from the west and passes them east.

3.8 Falloff
--------------------------------------------------------------------------------

For each window w with reach exponent R::

    root  = 65535 if min >= 2^32 else isqrt(min)           u10.6
    pos   = root << (7 - R)  if R <= 7
            root >> (R - 7)  otherwise                      6 fraction bits
    pos   = min(pos, 8191)
    index = pos >> 6                                        0 to 127
    frac  = pos & 63
    addr  = index if parity[w] = 1 else 128 + index
    base  = curve[w][addr] bits 31:16                       u12.4
    slope = curve[w][addr] bits 15:0                        s11.4
    v     = base * 64 + slope * frac                        2^-10 alpha step
    alpha = clamp(round_half_even(v / 1024), 0, 4095)

Entries 0 to 127 of the curve of window w are the inner curve (inside the
outline), entries 128 to 255 the outer curve. Entry i covers distances from
i to i + 1 times reach/128.

The lane of window w is active for a pixel when the pixel is valid, the line
is on and window w is enabled in the line's settings. The output alpha of
window w is::

    out = 4095 - alpha   if the lane is active and invert[w] = 1
          alpha          if the lane is active and invert[w] = 0
          0              otherwise

where invert[w] is the INVERT bit of window w in the line's settings. The
output alpha is therefore 0 on every off line and for every output cycle
without valid, whether the window is inverted or not.

4. Frames and lines
================================================================================

4.1 Line start and line number
--------------------------------------------------------------------------------

A line starts at the first valid pixel after a valid pixel with end of line,
at a valid pixel with start of frame, and at the first valid pixel after a
core reset. A start of frame sets the line number to 0. Any other line start
adds one to it, up to 4,095. After a core reset the line number is unknown
until the first start of frame.

4.2 Preparation
--------------------------------------------------------------------------------

At each line start with a known line number y, the scheduler begins to
prepare line ``p = y + 1`` if ``y + 1 < FRAME_LINES``, else ``p = 0``. A
preparation still running is abandoned. Before preparing line 0 the
scheduler applies the frame boundary rule (4.3).

A line is drawn (on) if a preparation for its line number finished before its
line start. A line whose preparation finished is drawn even where a
FRAME_LINES written since makes it an extra line or its start of frame
early. Otherwise it is off, and every alpha of the line is 0. The video of
an off line passes unchanged. The cause sets a sticky STATUS bit:

* SOF_EARLY: a start of frame arrived while the line number was known and
  ``y + 1 < FRAME_LINES``.
* LINE_EXTRA: a line without start of frame followed line y with
  ``y + 1 >= FRAME_LINES``.
* LINE_UNPREPARED: any other off line, such as the lines after a core reset
  or a line that started before its preparation finished.

SOF_EARLY, LINE_EXTRA and LINE_UNPREPARED mark only off lines. The cause bit
is set two cycles after the line's first pixel is sampled.

A preparation takes at most 2 x 256 + SLOTS + 32 cycles of clk_core when no
curve write waits, and one cycle more for each curve write that takes a spine
slot during it (5.4). The settings beat (5.5) lengthens a preparation by at
most one cycle, within that bound. A line must last at least
2 x 256 + 2 SLOTS + 32 cycles, counted from its line start to the next.
DROP_COUNT and the drop bits are updated when a preparation finishes, so an
abandoned preparation counts nothing. On a line shorter than this minimum, a
preparation that finishes in the two cycles after the line start is counted,
although the line is off. SOF_EARLY and LINE_EXTRA compare with
FRAME_LINES as it stands at the line start. The line to prepare and the
frame boundary use FRAME_LINES as it stands three cycles later, so a write
that takes effect in between counts for them but not for the cause bit. A
FRAME_LINES of 0 acts as 1.

4.3 Frame boundary
--------------------------------------------------------------------------------

The frame boundary for the tables is the start of the last line of a frame,
when line 0 of the next frame is prepared. At each boundary, if the flattener
has completed a table that has not been taken, that table becomes the active
table: the scheduler reads its bank from then on, and the window enables,
inverts and reach exponents captured with it become the active table
settings. Otherwise the active table stays.

Each prepared line records the table settings that it was prepared with, and
the line's pixels use them (enables, inverts and reach in the falloff). The
last line of a frame therefore still uses the old settings, and line 0 the
new ones. A frame is never partly inverted, unless FRAME_LINES is raised
after the frame's boundary: the lines past the old count are then drawn from
the table taken at that boundary.

The boundary takes a table that is complete by the fourth clk_core edge
after the first pixel of the last line is sampled.

After a core reset no table is active and all active enables and inverts are
0, so every alpha is 0 until the first completed table is taken.

4.4 Commits and flattener passes
--------------------------------------------------------------------------------

There are two commits, written as bits of COMMIT: POINTS (swap the control
point banks) and HOMOGRAPHY (copy the homography shadow registers into the
committed set). Either one starts a flattener pass. Both in one write start
one pass doing both.

A commit is accepted at once and becomes pending. A pending commit starts
its pass when the flattener is idle and no completed table waits to be
taken. A commit that finds the flattener idle and no table waiting starts
its pass before it is acknowledged. A pending commit starts its pass two
cycles after the boundary takes a table. COMMIT_PENDING falls one cycle
before FLATTEN_BUSY rises.

At the start of the pass the commit takes effect: POINTS swaps the control
point banks, HOMOGRAPHY copies the shadow homographies, and the
window enables (CONTROL.ENABLE), window inverts (CONTROL.INVERT) and reach
exponents (REACH) are captured for the table that the pass makes. While a
commit is pending, writes to control points, homographies, CONTROL and REACH
are not performed: they are acknowledged and set STATUS.WRITE_REJECTED. A
rejected CONTROL write changes neither ENABLE nor INVERT.

A pass that follows a POINTS commit first copies every entry of the new
active control point bank into the new shadow bank, so the shadow starts as
the active set. A POINT_Y write waits until the pass ends, then is
performed. A POINT_X write is performed at once. The pass then
flattens all four windows, enabled or not, and writes the 256 records into
the segment bank that is not active. At its end the table is complete and
waits for the next frame boundary.

A pass takes at most 20,000 cycles of clk_core.

5. Pipeline
================================================================================

5.1 Stages
--------------------------------------------------------------------------------

The pixel path is a pipeline that shifts every cycle, so the latency does not
depend on valid. A pixel sampled at the video input on clock edge k is
presented at the video output after edge k + 51 (``LATENCY``). The stages are
listed in the following table.

==========================================  =======  ==========================
Stage                                       Cycles   Registers
==========================================  =======  ==========================
Video input port                            1        stage 0
Input stage (line start, line settings)     1        stage 1
Lag delay (lag group only)                  9        stages 2 to 10
Tile chain, 8 tiles of 2                    16       stages 11 to 26 (lag)
Falloff                                     23       stages 27 to 49
Output alignment and invert                 1        stage 50
Video output port                           1        stage 51
==========================================  =======  ==========================

The chain has two groups. The lead group (pixel valid and line start) leaves
the input stage directly and drives the evaluators. The lag group (video,
valid, start of frame, end of line, line enables, reach, minimum and parity)
runs exactly ``EVAL_DEPTH`` = 9 cycles behind it through every tile, so that
each tile's evaluators have finished their squares for a pixel when the
running minimum for that pixel reaches the tile's merge.

5.2 Tile timing
--------------------------------------------------------------------------------

Every tile port is registered inside the tile. A group takes two cycles
through a tile: the west input register and the east output register. With
the lead input register of a pixel at tile cycle 0, the lag input register of
the same pixel is at cycle 9 and the lag output register at cycle 10. The
evaluators therefore have cycles 1 to 9 for the replicated control registers,
accumulation, clamp, squares, sum and the tile's minimum.

5.3 Coefficient spine
--------------------------------------------------------------------------------

The spine carries one beat a cycle beside the lead group, two cycles a tile.
A beat is a coefficient load, a curve write or a settings beat, with the
fields in the following table.

==============  =====  ====================================================
Field           Bits   Meaning
==============  =====  ====================================================
spine_valid     1      a beat is present
spine_curve     1      1 for a curve write or a settings beat, 0 for a
                       coefficient load
spine_slot      7      coefficient load: slot index, less EVALS_PER_TILE
                       for each tile already passed; 0 otherwise
spine_data      138    fields of ``wmr_pkg`` (COEF_*, CURVE_*, or
                       SETTINGS_BIT and INVERT_LSB)
==============  =====  ====================================================

A curve write has bit ``SETTINGS_BIT`` (42, the bit above the curve write
fields) at 0. A settings beat has it at 1, the line's INVERT in bits 3:0 and
every other data bit at 0.

A tile takes a coefficient load whose slot is below EVALS_PER_TILE into the
shadow coefficients of evaluator ``slot`` and passes no beat east in its
place. Other loads go east with the slot reduced by EVALS_PER_TILE. A tile
decodes only beats with spine_curve at 0, so curve writes and settings beats
pass every tile unchanged in all 138 data bits and the slot. At a line start
every evaluator copies its shadow coefficients into its active ones. A load
that enters tile 0 in a cycle before a line start reaches every tile before
that line start, because the spine and the lead group move together.

The scheduler sends every load for a line before the line starts and loads
all SLOTS slots for each line, unused ones with in-use 0.

5.4 Curve writes
--------------------------------------------------------------------------------

A curve write enters the spine only in a cycle whose input pixel is not
valid, and has priority over coefficient loads in such a cycle. At the east
end it is delayed by a fixed number of cycles so that it reaches the curve
SRAM of its window in the read slot of that same invalid cycle, so it never
meets a read. Pixels that enter after the write's cycle read the new entry,
pixels that entered before it read the old one. The register port
acknowledges the write once its beat has entered the spine. The curve write
delay takes no settings beat, so a settings beat never writes a curve SRAM.

5.5 Settings beat and line invert
--------------------------------------------------------------------------------

The line's INVERT reaches the east region in a settings beat, because the
tiles are those of release 1.0 and the top cannot route a signal east over a
tile. The scheduler keeps the active INVERT with the other table settings of a
preparation, taken at the same point as the enables, and sends one settings
beat in the load phase of every preparation. The beat takes the first load
cycle, after the fill loads, in which no coefficient load is ready and no
curve write is sent, and may use a cycle with a valid pixel. A preparation
does not finish before its settings beat has entered the spine. An abandoned
preparation may have sent its beat or not.

The east region holds the INVERT of the last settings beat in a register at
stage 18, reset to 0. At stage 49 a line starts by the rule of 4.1, applied
to the valid, start of frame and end of line that reach stage 49: at the
first valid pixel after a valid pixel with end of line, at a valid pixel
with start of frame, and at the first valid pixel after the east region's
reset. At that pixel the held value becomes the line's INVERT, for that pixel
and the rest of the line. Stage 50 forms alpha XOR 4095, which is 4095 minus
alpha, for each window whose line INVERT bit is 1 and whose lane was active
at stage 49.

The beat for line N + 1 is sent while line N runs, and it always reaches stage
18 after the first pixel of line N has left stage 49 and before the first
pixel of line N + 1 reaches stage 49. Let the first pixel of line N be at
stage 0 in cycle c. The scheduler starts to prepare line N + 1 in cycle c + 2,
and settling (4 cycles), the count pass over 256 records (at least 265 cycles)
and the threshold search (at least 1 cycle) come before the load phase. The
settings beat therefore enters spine stage 1 no earlier than cycle c + 275 and
reaches stage 18 no earlier than cycle c + 292, while the pixel was at stage
49 in cycle c + 49. If line N + 1 is on, its preparation finished before its
first pixel was at stage 0 in some cycle d, so its settings beat was at spine
stage 1 no later than cycle d - 1 and reached stage 18 no later than cycle
d + 16, well ahead of cycle d + 49. If line N + 1 is off, its beat may be missing
or late, but every lane of an off line is inactive and gives 0. Outside a core
reset a beat that was sent is never lost, so each line that is on uses the
INVERT of its own preparation. A lost or abandoned preparation is corrected on
the next line, because every preparation sends the active INVERT again.

The east region leaves a core reset 8 cycles after the scheduler. Every line
is off until a preparation finishes after the reset, and that preparation's
beat reaches stage 18 after the east region has left its reset.

6. Memories
================================================================================

The twelve SRAMs are single-port macros of the ASAP7 platform, clocked by
clk_core, with registered address and data on both sides of the wrapper.

=====================  ==================  ======  =============================
Use                    Macro               Count   Access
=====================  ==================  ======  =============================
Control points         fakeram7_128x64     2       port writes the shadow bank,
                                                   flattener reads the active
                                                   bank and copies it
Segment table          fakeram_256x64      6       flattener writes the free
                                                   bank, scheduler reads the
                                                   active bank
Falloff curves         fakeram7_256x32     4       falloff reads on valid
                                                   pixels, curve writes in
                                                   invalid cycles
=====================  ==================  ======  =============================

A control point entry holds x in bits 23:0 and y in bits 47:24. The platform's
models of these macros OR each write into the old word and drive X when not
enabled, and fakeram7_128x64 ships an empty stub, so the project's own model
of all three is used in simulation. SRAM contents are not reset, so after a core reset both control point banks
and the curves are unknown until they are written. POINT_X uses one staging
register for all points, and a POINT_X write is rejected like a POINT_Y write
while a commit is pending.

7. Clocks and resets
================================================================================

clk_core clocks all datapath logic and every SRAM. clk_cfg clocks only the
register port's handshake side. The two are asynchronous. clk_core may run
slower than its rated period while its frequency stays at least twice that
of clk_cfg.

Both resets are asynchronous, active-low inputs, each synchronized into its
own domain by two registers. The logic uses synchronous resets on control
state only. The tiles receive the core reset along the chain (``west_rst_n``
to ``east_rst_n``), one register a tile, and the east region takes it from
tile 7.

A core reset (rst_core_n) clears the raster state, the preparation, the
table state (no active table, no table waiting, no pass, no pending commit),
the registers of the register map, the pipeline valid bits and the curve
write path. The register port does not acknowledge any access while the core
is in reset. An access that the core side performed before the reset reached
it may still be acknowledged up to 3 cycles of clk_cfg plus 4 of clk_core
after rst_core_n falls, and the reset clears what it wrote. Any other access
under way is acknowledged after the reset ends and performed then.
rst_core_n must be held low for at least 32 cycles of clk_core.

A register-port reset (rst_cfg_n) clears only the clk_cfg side: cfg_ack
falls and the request to the core side is withdrawn. cfg_ack is 0 from the
third rising edge of clk_cfg after rst_cfg_n falls. A core-side access that
is waiting (a POINT_Y write during a pass that follows a POINTS commit, a
curve write waiting for a spine slot) is cancelled when the withdrawn
request reaches the core, and is not performed. Any other access under way is performed if its request has
reached the core side, and otherwise not. After the reset the port side
raises no request until it has seen the core side's acknowledge low. rst_cfg_n must be held low for at least
4 cycles of clk_cfg.

The two resets may be asserted in either order, together or alone. Both
clocks must run while either reset is asserted. Outside the resets either
clock may stop, and the block resumes where it stopped.

8. Unit interfaces
================================================================================

The top units connect as follows. All signals are in the clk_core domain
unless named otherwise, and pulses last one cycle.

8.1 wmr_regs
--------------------------------------------------------------------------------

wmr_regs holds the register port (both clock sides), the register map, the
homography shadow and committed registers, the commit logic and the status.

=====================  ======  =============================================
Signal                 Dir     Meaning
=====================  ======  =============================================
frame_lines[11:0]      out     FRAME_LINES
pass_start             out     pulse: a pending commit starts its pass
pass_swap              out     with pass_start: the pass follows POINTS
pass_enable[3:0]       out     with pass_start: captured CONTROL.ENABLE
pass_invert[3:0]       out     with pass_start: captured CONTROL.INVERT
pass_reach[15:0]       out     with pass_start: captured REACH, window 0 low
homography[1151:0]     out     committed set, window w coefficient k at
                               bits 32 (9 w + k) + 31 to 32 (9 w + k)
point_req              out     control point write waiting
point_index[6:0]       out     control point index
point_data[47:0]       out     {y, x}
point_ack              in      pulse: the write was performed
flatten_ready          in      flattener idle and no table waiting
flatten_busy           in      a pass is running
table_waiting          in      a completed table waits for the boundary
table_active           in      a table has been taken since reset
curve_req              out     curve write waiting
curve_window[1:0]      out
curve_entry[7:0]       out
curve_value[31:0]      out
curve_ack              in      pulse: the beat entered the spine
event_sof_early        in      pulse: STATUS.SOF_EARLY
event_line_extra       in      pulse: STATUS.LINE_EXTRA
event_unprepared       in      pulse: STATUS.LINE_UNPREPARED
event_slot_drop        in      pulse: a prepared line dropped a segment
event_cross_drop       in      pulse: it dropped a crossing segment
=====================  ======  =============================================

A waiting point_req or curve_req is withdrawn without an ack when the
register port request is withdrawn (7).

8.2 wmr_flatten
--------------------------------------------------------------------------------

wmr_flatten owns the two control point SRAMs and their bank select, the
pass, the table state and the active table settings. It writes records into
the segment SRAMs through wmr_sched.

=====================  ======  =============================================
Signal                 Dir     Meaning
=====================  ======  =============================================
seg_write              out     write one record into the free bank
seg_address[7:0]       out     record index
seg_data[191:0]        out     record
active_bank            out     segment bank that the scheduler reads
active_enable[3:0]     out     active table settings
active_invert[3:0]     out
active_reach[15:0]     out
boundary               in      pulse from wmr_sched: take a waiting table
=====================  ======  =============================================

8.3 wmr_sched and wmr_video_in
--------------------------------------------------------------------------------

wmr_video_in holds the video input port (stage 0) and the input stage
(stage 1): line start, line number, the line on or off decision, the line's
settings, the lead group and the lag delay. wmr_sched owns the six segment
SRAMs, the preparation and the spine injector.

=====================  ======  =============================================
Signal                 Dir     Meaning
=====================  ======  =============================================
line_start             v_in    pulse at stage 1: a line starts
line_known             v_in    with line_start: the line number is known
line_number[11:0]      v_in    with line_start: the new line number
pixel_valid            v_in    stage 1 valid, for the spine injector
prepared               sched   a preparation finished and is held
prepared_line[11:0]    sched   its line number
prepared_enable[3:0]   sched   settings it was prepared with
prepared_reach[15:0]   sched
=====================  ======  =============================================

wmr_video_in decides a line on when ``prepared`` is 1 and ``prepared_line``
equals the new line number at the line start, and then uses the prepared
settings for the line. wmr_sched starts the next preparation one cycle
after the line start, so wmr_video_in samples the old values. The line's
INVERT does not pass through wmr_video_in: wmr_sched sends it on the spine
(5.5).

8.4 wmr_falloff and wmr_video_out
--------------------------------------------------------------------------------

wmr_falloff holds the four falloff lanes, the curve write delay and the held
settings beat. wmr_video_out holds the video delay, the line invert, the
output alignment and the output port. The signals between them are listed
in the following table.

=====================  ======  =============================================
Signal                 Dir     Meaning
=====================  ======  =============================================
alpha[47:0]            out     lane output registers, stage 49
active[3:0]            out     lane active bits, stage 49
invert[3:0]            out     INVERT of the last settings beat, stage 18
=====================  ======  =============================================

9. Timing budgets
================================================================================

9.1 Clocks and modes
--------------------------------------------------------------------------------

The clocks and modes are listed in the following table. Every mode has 5%
derates on cells and nets, early and late, and the specification's
uncertainty of 20 ps for setup and 8 ps for hold.

=========  ==========  ===========  ==========================================
Mode       clk_core    clk_cfg      Case analysis
=========  ==========  ===========  ==========================================
func       673 ps      5 ns         scan_en = 0
shift      10 ns       10 ns        none, scan_en is timed
=========  ==========  ===========  ==========================================

In the shift mode the scan enable is an input like the scan data, with
2.5 ns of input delay at the top and 3.0 ns at the tile's port, so that its
paths to every scan flop and clock gate test enable are timed, and shift and
capture paths are timed together.

The 1.6 GHz grade runs the func mode with clk_core at 625 ps and keeps every
other figure of the table (section 13).

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. Every register
stage of the evaluator, chain and falloff pipelines keeps 35 ps of setup
slack after routing at SS.

9.2 Top ports
--------------------------------------------------------------------------------

The top's port budgets are the specification's: 270 ps of input delay on
``vin_*``, 300 ps of output delay on ``vout_*`` (both against clk_core) and
2.5 ns each way on ``cfg_*`` against clk_cfg. Every port is driven by a
BUFx2 and loaded with 4 fF. Budgets count from the mean clock arrival at the
registers.

The scan and register port inputs have no minimum input delay, so their hold
margin is only what repair leaves. Hold repair therefore sees them with 15 ps
more margin than the other paths, since with the common margin alone
sign-off read 3.7 ps at FF on the scan inputs.

9.3 Tile ports
--------------------------------------------------------------------------------

Every tile port is registered inside the tile, so a path between two tiles
runs from the east output register of one tile across the channel to the
west input register of the next. Of the 673 ps cycle, 20 ps are setup
uncertainty. The tile's constraints give 380 ps to the outside of each
chain port, which leaves each port path inside a tile 673 - 20 - 380 =
273 ps. The joined path then takes at most 273 + 273 + 10 = 556 ps, with
10 ps for the channel (at most 10 um of M4 or M6), and the remaining 97 ps
cover the difference in clock arrival between two tiles. For hold, each side
keeps at least 20 ps from the other. Flat timing across both levels checks
the joined paths. Section 13.4 derives the tile port budgets for the 625 ps
cycle of the 1.6 GHz grade.

9.4 Register port crossings
--------------------------------------------------------------------------------

The request and acknowledge cross between clk_cfg and clk_core through
two-register synchronizers. Address, write data and read data are held
stable by the handshake and captured under the synchronized request or
acknowledge. Each crossing has a maximum delay of one period of the
destination clock, with latency ignored, and no hold check.

10. Sizing
================================================================================

The first synthesis of the full design set the sizing parameter. The counts
in the following table are synthesized cells (before scan, clock tree and
repair) from the project's synthesis script at SS.

=====================  ================  =========  ========================
Level                  EVALS_PER_TILE    Cells      Registers
=====================  ================  =========  ========================
wmr_tile               4                 11,997     not recorded
wmr_tile               8                 22,852     6,305
wmr_tile               10                28,674     7,775
wmr (tiles excluded)   10                40,984     12,777
=====================  ================  =========  ========================

Both the tile and the whole block came out below the plan's estimates of
37,000 cells a tile and 330,000 in all. ``EVALS_PER_TILE`` is therefore set
to 10, the top of its accepted range and the value nearest both estimates,
which gives 80 segments a pixel and about 270,000 synthesized cells in all
(8 x 28,674 + 40,984). Scan, the clock trees and repair add about 15% to
routing. The tile's 7,775 registers fill 16 scan chains of at most 500. The
top's chains are counted region by region, since a chain stays in one region
and one clock: 16 in the west region, 12 in the east region and one for
clk_cfg, 29 in all, and K = 8 x 16 + 29 = 157.

11. Floorplan
================================================================================

11.1 Tile
--------------------------------------------------------------------------------

The tile has the fixed outline of section 11.3, a tall shape so that the
eight tiles in a row give the block its 2:1 outline. Its west and east chain
pins face each other at the same heights on M4 and M6, clk_core and scan_en
are on the north edge and the scan pins on the south edge. The tile routes to
M6 and its supply pins are its M6 straps.

The figures of the routed tile are given in the following table.

==========================  ====================
Figure                      Value
==========================  ====================
Die                         41.418 x 211.68 um
Core                        39.258 x 209.52 um
Routed cells                33,286
Routed cell area            5,565 um2 (taps in)
Routed utilization          67.7%
==========================  ====================

The figures come from the routed tile of run 14 (runs/runs.rst), which
equals that of run 9.

11.2 Top
--------------------------------------------------------------------------------

The top holds the west region (register port, flattener, scheduler and their
eight SRAMs in two columns on the west edge), the eight tiles in one row with
4.37 um channels, and the east region (falloff and video output, four SRAMs on
the east edge). The north strip above the tiles holds the clock trunk and the
scan enable buffers, and eight rows under the tiles take the buffers of the
tiles' scan ports. Utilization counts standard-cell area, taps included and
fill left out, over the rows outside the tiles, the SRAMs with their halos
(2.16 um east and west, 1.08 um north and south), the channels and the north
strip.

The figures of the routed top on the fixed outline are given in the
following table.

==========================  ====================
Figure                      Value
==========================  ====================
Die                         479.088 x 226.53 um
West region                 71.712 um wide
East region                 32.400 um wide
Rows in the measure         14,479 um2
Routed cell area            9,104 um2 (taps in)
Routed utilization          62.9%
==========================  ====================

The figures come from the routed top of run 14. The routed cell area grew by
155 um2 over run 12, most of it in hold buffers on the scan and register port
inputs, which repair now sees with 15 ps more margin (section 9.2).

11.3 Fixed outline
--------------------------------------------------------------------------------

The outline is fixed at RTL freeze from the routed cell area of the first
full pass (runs 9 and 10), at 68% in the tile and 62% in the top. Widths are
whole steps of the 0.432 um macro grid.

The tile needs 5,565 / 0.68 = 8,184 um2 of rows against the 8,225 um2 it
has, which is 0.2 um of width, less than one step of the grid. Its outline
therefore stays at 41.418 x 211.68 um.

The top needs 8,949 / 0.62 = 14,434 um2 of rows. The rows under the tiles
(358 um2) stay, so the two regions take 14,076 um2 for their 8,910 um2 of
cells, 63.3% each. A region of width W has W x 222.21 um2 of core less its
keep-outs, the SRAMs with their halos and the core edge, which run 6,872 um2
in the west and 2,195 um2 in the east.

==========================  ==========================  ====================
Part                        Derivation                  Width
==========================  ==========================  ====================
West region                 (5,741 / 0.633 + 6,872)     71.712 um
                            / 222.21
East region                 (3,169 / 0.633 + 2,195)     32.400 um
                            / 222.21
Tiles and channels          4.32 + 8 x 45.792           370.656 um
Core width                  sum of the above            474.768 um
==========================  ==========================  ====================

The fixed outline of the top is 479.088 x 226.53 um with 2.16 um margins,
2.11 to 1, long west to east, with the core height, the tile row and the
4.37 um channels unchanged. Its rows come to 14,426 um2, which the routed
cells of run 10 would fill to 62.0%. The tile's outline is
41.418 x 211.68 um.

The floorplan check holds the routed utilization of each level to its target
within 1.0 point, that is 67.0% to 69.0% in the tile and 61.0% to 63.0% in
the top, and fails outside that range. At placement it fails only above the
target plus 6 points, because the clock tree and repair still add cells.
The top of run 14 reads 62.9%, above the 62.0% derived here, because its
hold repair on the port inputs added buffers (section 11.2).

12. Releases
================================================================================

Release 1.1 is built as a functional change on the routed top of release
1.0, whose tile is used unchanged. The differences are listed in the
following table.

==========================  ==========================  ==========================
Item                        Release 1.0                 Release 1.1
==========================  ==========================  ==========================
CONTROL bits 7:4            ignored on a write, read    INVERT, read-write, reset
                            as 0                        0 (4.4)
Output alpha                falloff rule                falloff rule, inverted
                                                        where INVERT is 1 (3.8)
Table settings              enables, reach              enables, inverts, reach
Spine beats                 coefficient loads, curve    also one settings beat
                            writes                      each preparation (5.5)
Stage 50                    output alignment            output alignment and
                                                        invert
Latency                     51 cycles                   51 cycles
Ports and tile              as built                    unchanged
==========================  ==========================  ==========================

Release 1.2 differs from release 1.1 only in its clock, as section 13
describes.

13. 1.6 GHz grade (release 1.2)
================================================================================

Release 1.2 is a faster grade of release 1.1 for a processor variant whose
raster runs at up to 1.28 Gpixel/s. Its function, register map, latency and
ports are those of release 1.1, and clk_core runs at 1.6 GHz (625 ps) in
place of 1.485 GHz (673 ps). The tile is made from release 1.0's routed
tile by ECO. The top, which an ECO could not close at 625 ps, is placed and
routed again from release 1.1's RTL on release 1.0's floorplan. The
outline, the pins, the SRAMs, the tile placement and the power grid stay
those of release 1.0.

13.1 Targets
--------------------------------------------------------------------------------

The targets of the grade are listed in the following table beside those of
release 1.1. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, as
in section 9.1.

==============================  ========================  ========================
Target                          Release 1.1               Release 1.2
==============================  ========================  ========================
clk_core period at SS           673 ps (1.485 GHz)        625 ps (1.6 GHz)
Uncertainty, setup and hold     20 ps and 8 ps            20 ps and 8 ps
Derates (OCV)                   5%                        5%
clk_cfg                         5 ns (200 MHz)            5 ns (200 MHz)
Scan shift, both clocks         10 ns (100 MHz)           10 ns (100 MHz)
vin_* input delay               270 ps                    270 ps
vout_* output delay             300 ps                    300 ps
cfg_* delay, each way           2.5 ns                    2.5 ns
Stage slack after routing at    35 ps                     35 ps
SS, flat across both levels
Latency                         51 cycles, constant,      51 cycles, constant,
                                at most 56                at most 56
Pixel rate of the sustained     at least 1,188 Mpixel/s   at least 1,280 Mpixel/s
workload
Skew, tile and top registers    at most 120 ps            at most 120 ps
SLVT share of the block's       at most 28%               at most 28%
cells
Static drop per rail, top and   2.5% and 0.5%             2.5% and 0.5%, at the
tile                                                      grade's power
SRAM power for the drop,        2.5, 1.8 and 1.5 mW       2.7, 1.94 and 1.62 mW
256x64, 128x64 and 256x32
Outline and pins                fixed outline (11.3)      those of release 1.0
Utilization, tile and top       68% and 62%, within       68% and 62%, within
                                one point                 one point
Scan chains                     at most 500 flops, each   at most 500 flops, each
                                within one tile or the    within one tile or the
                                top                       top
==============================  ========================  ========================

The port budgets keep their absolute values, because the delays of the
block's neighbours do not shrink with its clock. The stage slack is judged
on the flat timing of both levels, which sees the top's clock to each tile,
for every register stage of the evaluator, chain and falloff pipelines. The
SLVT share counts the cells of the whole block, with a tile's cells counted
eight times. The SRAM power estimates of release 1.1 are scaled with the
clock frequency, and the drop is analysed at the grade's power, which rises
with the clock and with the SLVT cells. The outline and pins hold at both
levels, so the abstract view of the tile and of the top equals that of
release 1.0 in size and pins.

13.2 Pixel rate
--------------------------------------------------------------------------------

clk_core runs at 5/4 of the raster's pixel rate at both grades, and the
surplus cycles reach the block as input cycles without valid, in which
curve writes travel (5.4). The block accepts one pixel a cycle and never
stalls, so its clock bounds its pixel rate. At 625 ps the clock is
1,600 MHz and the raster's pixel rate is 4/5 of it, 1,280 Mpixel/s, against
1,188 Mpixel/s at 1.485 GHz. The sustained workload of the testbench sends
full lines without gaps and must show at least 1,280 Mpixel/s at 625 ps.

13.3 Frame and line deadlines
--------------------------------------------------------------------------------

Every frame and line deadline of sections 4 and 5 is counted in cycles of
clk_core, or in pixels and lines, and none is given in time:

* A line starts at the first valid pixel after one with end of line, at a
  valid pixel with start of frame and at the first valid pixel after a core
  reset (4.1). The rule counts pixels only.
* A preparation takes at most 2 x 256 + SLOTS + 32 cycles and one more for
  each curve write during it, and a line must last at least
  2 x 256 + 2 SLOTS + 32 cycles (4.2).
* The frame boundary for the tables is the start of the last line of a
  frame (4.3).
* A flattener pass takes at most 20,000 cycles, and its table is taken at
  the first frame boundary after it ends (4.4).
* A pixel leaves 51 cycles after it enters (5.1), and each group takes two
  cycles a tile (5.2). A load sent before a line start reaches every tile
  before it (5.3), and the curve write delay (5.4) and the bounds on the
  settings beat (5.5) are fixed numbers of cycles.

The grade keeps the logic of release 1.1 cycle for cycle at every port, so
each deadline keeps its number of cycles. A raster line of N pixel periods
lasts 5N/4 cycles of clk_core at both grades, because the ratio of clock to
pixel rate is the same, so a raster that meets the deadlines at 1.485 GHz
meets them at 1.6 GHz. In time, every deadline shrinks by 625/673 (0.929).
The figures at SLOTS = 80 are given in the following table, with the
minimum core reset (section 7), which is counted the same way. The
preparation is taken without curve writes.

==============================  ========  ===========  ===========
Deadline                        Cycles    At 673 ps    At 625 ps
==============================  ========  ===========  ===========
Preparation, at most            624       420.0 ns     390.0 ns
Line, at least                  704       473.8 ns     440.0 ns
Flattener pass, at most         20,000    13.46 us     12.50 us
Latency                         51        34.3 ns      31.9 ns
rst_core_n low, at least        32        21.5 ns      20.0 ns
==============================  ========  ===========  ===========

A per-frame homography commit must therefore start its pass at least
12.50 us ahead of the frame boundary at 625 ps, in place of 13.46 us, for its
table to be taken at that boundary.

13.4 Tile ports
--------------------------------------------------------------------------------

The tile's chain port budgets are derived as in section 9.3, with the
shorter cycle. Of the 625 ps cycle, 20 ps are setup uncertainty. The grade's
tile constraints give 332 ps to the outside of each chain port, so each port
path inside a tile keeps 625 - 20 - 332 = 273 ps, as at 673 ps. The joined
path between two tiles then takes at most 273 + 273 + 10 = 556 ps, with
10 ps for the channel, and the remaining 49 ps cover the difference in clock
arrival between two tiles, against 97 ps at 673 ps. Flat timing across both
levels judges the joined paths. The hold budgets are unchanged. Each side
keeps at least 20 ps from the other, given as an input minimum delay of
20 ps and an output minimum delay of -12 ps, which with the 8 ps hold
uncertainty asks 20 ps of the path inside the tile.
