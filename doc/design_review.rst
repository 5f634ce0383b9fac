================================================================================
Malindi-WMR Design Review
================================================================================

1. Findings
================================================================================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added rows
R-1 to R-5. Each row gives the failing case, its severity, the fix now in the
specification and the run or test that covers it. Bench runs are named as in
the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One pixel-valid copy gated each evaluator's whole pipeline. With four
       valid cycles in five, or at a line end, the stages held while the lag
       group shifted, and the merge paired a distance with the wrong pixel.
     - high
     - Only accumulators and coefficient registers hold on valid. Later
       stages shift every cycle with their own valid and in-use bits.
     - paced, gaps
   * - DR-2
     - Line 0 of a frame was prepared from a line 2,160 that does not exist,
       because the block had no frame height.
     - high
     - FRAME_LINES register. Tables switch at the start of the last line.
       Early start of frame, extra lines and the lines after a core reset are
       off and set STATUS.
     - frames
   * - DR-3
     - Curve writes waited at the east end for a free read cycle, which a
       gap-free line never gives, so writes were lost.
     - high
     - Curve writes ride the spine in a cycle without valid and reach the
       SRAM in that cycle's read slot.
     - curves
   * - DR-4
     - Segments kept in table order lost the right-hand crossing of a soft
       circle, and parity stayed inside to the frame edge.
     - high
     - Crossing segments first, then bands of vertical distance nearest
       first (specification 3.5). Dropping lines are counted.
     - overflow
   * - DR-5
     - A square root at two bits a stage needs about 800 ps at SS.
     - high
     - One result bit a stage, 16 stages.
     - stage slack report after routing
   * - DR-6
     - An outline frozen from synthesized area gives 73 to 84% routed
       utilization in a tile.
     - high
     - Outline fixed from the routed cell area of the first full pass.
     - floorplan check in CI
   * - DR-7
     - Counting channels and the north strip gave the top 20 to 40%
       utilization.
     - medium
     - Channels are placement blockages, the north strip holds only trunk
       buffers, both are left out of the measure.
     - utilization script
   * - DR-8
     - A squared distance of u20.12 overflows, and a root up to 1,448 px
       wrapped past the curve address.
     - medium
     - u21.12 squared distance, root clamped to 1023.984 before the address.
     - far, model format tests
   * - DR-9
     - Swapping two control point banks left the shadow two commits old, so
       a second edit moved an untouched point back.
     - medium
     - The pass after a POINTS commit copies the active bank into the
       shadow bank. Point writes wait for it.
     - commits
   * - DR-10
     - A falloff lane gated by its enable held stale data after reset and
       after a disable.
     - medium
     - The enable travels with each pixel and the reset output register
       gives 0 when it is 0.
     - reset_core, commits
   * - DR-11
     - Bump feeds at 50 um gave the top 2.0 to 2.7% drop against a 2.0%
       share.
     - medium
     - 2.5% for the top and 0.5% for the tile, each bump fed at the points
       under its 16 um pad.
     - sign-off ir at both levels
   * - DR-12
     - The platform's SRAM models OR a write into the old word, so a table
       rewritten two frames later held the OR of both.
     - medium
     - The project's own models of all three macros.
     - commits
   * - DR-13
     - Vertices were written s16.8, which is 25 bits.
     - low
     - s15.8.
     - model format tests
   * - DR-14
     - Twelve chains of at most 500 flops do not hold a tile of ten
       evaluators.
     - low
     - Chain count from the flop count at the chosen sizing parameter.
     - scan shift simulation
   * - R-1
     - With two segment banks, a table completed after a boundary had to
       wait in the free bank, and the next commit's pass overwrote it, so a
       half-written table was taken.
     - high
     - A commit is pending until the boundary has taken the waiting table.
       Writes to window settings are rejected while it is pending.
     - commits
   * - R-2
     - With more segments in reach than slots, the second pass took windows
       in turn in record order and dropped the chords nearest the line.
     - high
     - 17 bands of vertical distance, nearest kept first. Within the last
       band record order still decides, over a band of 1/16 of the reach.
     - overflow
   * - R-3
     - One commit for points and homographies let the tracker's per-frame
       commit publish a half-written set of points.
     - high
     - Separate POINTS and HOMOGRAPHY commits. Only POINTS swaps the point
       banks.
     - commits
   * - R-4
     - A window enable written after a commit could take effect a frame
       before its outline, drawing an unfilled segment bank.
     - medium
     - Enables and reach are captured at the commit's pass start and switch
       with its table. Active enables are 0 after a core reset until the
       first table is taken.
     - commits, reset_core
   * - R-5
     - A register-port reset during a waiting write let the core finish the
       old write later and hand its acknowledge to the next read.
     - medium
     - The core side cancels a waiting access when the synchronized request
       falls. The port side raises no request until it sees the acknowledge
       low.
     - reset_cfg

2. Findings from the first full pass
================================================================================

Reading the reports of the first full pass (runs 9 and 12, sign-off runs S9
and S10) gave rows F-1 to F-4, in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Thirteen mutants survived the bench: top 3, 5, 27, 93, 95, 101, 107
       and 108, and tile 7, 10, 26, 29, 99 and 103. No case filled slot 71
       with a crossing chord or drove distances that toggle every carry of
       the square's reduction tree.
     - medium
     - The slots case and an evaluator unit testbench against the model. An
       equivalence proof of the mutated unit shows that top 101 changes no
       output. The design is unchanged.
     - slots (top 5, 27; tile 7, 29), unit testbenches (top 108; tile 10,
       99, 103), proof (top 101); top 3, 93, 95, 107 and tile 26 stand with
       their reasons in the verification plan, section 3.5
   * - F-2
     - Both sign-off modes held ``scan_en`` by case analysis and the flow
       false-paths it, so its tree to every scan flop and clock gate test
       enable was never timed, although it switches between shift and
       capture at the 10 ns test clock.
     - medium
     - The shift mode leaves ``scan_en`` free with the scan input budget
       (2.5 ns at the top, 3.0 ns at the tile), so its paths are timed at SS
       and FF, and the timing views of both levels carry its arcs.
     - sign-off S11 (tile, 39,933 timed endpoints against 32,046) and the
       top's whole runs from S13 on
   * - F-3
     - The top's worst hold at FF was +3.7 ps, from scan_in[129] to
       u_video_in.s0_data[9]. A port input has no minimum input delay, so
       its margin is only what repair leaves.
     - low
     - Hold repair sees the scan, register port and video inputs with 15 ps
       more margin than the other paths.
     - sign-off S13 (scan inputs +11.7 ps at FF) and S14
   * - F-4
     - The project's SDCs source a helper of the sign-off installation for
       the mean clock arrival, which an integrator does not have.
     - medium
     - The hand-off SDCs are written by the timer from the routed design, one
       for each mode and corner, with the figures resolved, and name no file.
     - make handoff-check, within 1 ps of the sign-off runs

3. Release 1.1 review and findings from reading release 1.0
================================================================================

The plan of release 1.1, a window invert added as a functional ECO on the
routed top of release 1.0, was reviewed by working cases through the
scheduler, the tiles' spine handling, the falloff and the output stages. It
gave rows E-1 to E-3. Reading release 1.0's records and checks gave rows V-1
to V-3. Both are listed in the following table, in the same form as section
1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The invert was to be sent once, with the first line prepared from a
       new table. A start of frame 250 cycles into the last line abandons
       line 0's preparation before its loads, so the beat is never sent and
       the frame is drawn with the new enables and the old invert.
     - medium
     - The scheduler keeps the active INVERT with the table settings and
       sends a settings beat with the loads of every prepared line. A line
       is never prepared before its beat has left.
     - invert (early start of frame during line 0's preparation after an
       INVERT change), sched unit testbench (one beat per prepared line)
   * - E-2
     - "4095 minus alpha for an enabled window" gives 4095 on every off
       line, so lines past a shortened frame height would be fully keyed.
     - medium
     - Inversion only where the lane is active (valid, enabled in the line's
       settings, line on). Every off line gives 0 for every window.
     - frames (extra lines, early start of frame, an unprepared line),
       reset_core (the lines after a core reset), invert (window 3 over off
       lines), model tests
   * - E-3
     - The lane output register ``alpha`` has no stage name, so the stage
       slack check skipped it, and an inversion placed there would not have
       been judged.
     - medium
     - Inversion in the output alignment stage s50 of the video output,
       gated by each lane's active bit at stage 49. The stage slack check
       judges or fails every register of the evaluator, chain and falloff
       units (V-2).
     - stage slack on the ECO layout, and the check's self-test case of a
       falloff register without a stage
   * - V-1
     - The README named release 1.0 by a tag ``v1.0`` that the repository
       as it landed does not hold.
     - low
     - The README's release table names each release by its revision, with
       what changed and its sign-off runs.
     - README, section 1
   * - V-2
     - The stage slack check passed over registers of the evaluator, chain
       and falloff units that have no ``sN_`` name (the 48 ``alpha``
       registers of the falloff lanes among them) without reporting them.
     - medium
     - Such registers take their stage from a rule of the pipeline, or the
       check fails and names them. Release 1.0's corrected figure is 0 of 64
       stages below 35 ps (flat check), with no stage missing.
     - stage slack and flat timing self-tests (a falloff register without a
       stage), make signoff on both tops
   * - V-3
     - The README's picture was a floorplan and cell density sketch with
       the tiles drawn as boxes.
     - low
     - The picture is drawn from the routed GDS of the released top, with
       the tiles' own layout, cells and the upper metal.
     - make wmr-readme-picture

4. Release 1.2 review and findings from reading release 1.1
================================================================================

The plan of release 1.2, a 1.6 GHz grade made by ECO on the released
layouts, was reviewed by recomputing the period, the stage slack, the SLVT
and area budgets, the drop and the pixel rate, and by working the rules of
the frozen start, the tile boundary and the frame and line deadlines through
the ECO and its fallback. It gave rows G-1 to G-5. Reading release 1.1's
sign-off configuration and run records gave rows W-1 and W-2. Both are listed
in the following table, in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - A level that misses a bar by ECO is placed and routed again from
       release 1.1's RTL. Every cell then moves and is renamed, every net is
       routed again and the clock tree is rebuilt, so the ECO's
       configuration, with its frozen placement and clock tree and goals
       sized for about 2,600 failing endpoints a tile, cannot pass it.
     - high
     - A fallback attempt has a [frozen] table of its own. It keeps ports,
       pins, pin order and outline, and in the top also the SRAM and tile
       placement and the power grid, but not the cell placement or the
       clock tree. Its goals bound area.
     - the fallback's own sign-off run if a fallback is taken, otherwise
       the ECOs' sign-off (wmr_tile_1600 and wmr_1600, each with its frozen
       table). The top took the fallback, and its configuration freezes
       ports, pins, pin order, outline, macro places and the grid above
       M7, and bounds cell area (runs/grade_top.rst).
   * - G-2
     - The stage bar is judged flat, and a tile stage's flat slack lies at
       least 8 ps below the tile's own (evaluator s2 +48.0 flat against
       +56.0 or more in the tile's run at 673 ps). A tile ECO closed to
       +35 ps in its own run leaves s2 near +27 ps flat, which shows only
       after the top's ECO has been closed on those tile views. An SLVT
       boundary register also has a shorter clock-to-output, which only
       the flat hold check sees.
     - medium
     - The tile ECO aims each stage group at 35 ps plus its measured gap
       between flat and own slack. The tile's minimum port budgets are
       derived again from the swapped cells, and the top ECO starts only
       after the tile passes the flat stage slack and boundary hold checks.
     - flat stage slack check and flat hold at FF on the tile ECO before the
       top ECO starts, and the same on the final layouts
   * - G-3
     - The released tile is routed at 67.7% on a fixed outline, so sizing,
       buffering and hold cells that add more than about 1.3 points of area
       take it out of the floorplan check's range.
     - medium
     - Added area is paid back by downsizing cells with large slack, and
       the area headroom is a goal of each ECO.
     - floorplan check on both ECO layouts, and the ECOs' area goals
   * - G-4
     - A fallback patch that adds a register to the homography path
       lengthens the flattener pass. A homography committed just in time
       for the boundary at a frame's last line then reaches the table a
       frame late, and the tracked window lags the picture by a frame. An
       added scheduler stage changes which lines are unprepared.
     - medium
     - The RTL behaves cycle for cycle as release 1.1's at every port. A
       patch may only restructure logic between the same registers or
       duplicate a register, and is proved equal to release 1.1's RTL.
     - equivalence of any RTL patch with release 1.1's RTL, and the locked
       testbench unchanged
   * - G-5
     - Swapping the launch flops of failing cones to SLVT also speeds their
       short paths at FF (accumulator feedback, scan links timed only in
       shift), and goals taken from setup endpoints leave no room for the
       hold buffers.
     - low
     - The ECO goals carry an allowance for hold buffers, and hold is
       repaired at FF in both func and shift.
     - hold at FF in func and shift in the ECOs' sign-off runs
   * - W-1
     - Release 1.1's ECO goals were written after the round that they
       judge. Nets rerouted were bounded at 2,000 after round 1 measured
       1,900, and cells added at 450 after 388, so the goals bound a
       regression rather than set a target.
     - medium
     - The grade's goals are derived from the first timing run at 625 ps,
       before the first ECO round, and written down with their derivation.
     - the goals in the sign-off configurations wmr_tile_1600 and wmr_1600,
       with their derivations in those files. The top's ECO ran its first
       round before goals were written, and the top's fallback bounds cell
       area from the utilization point.
   * - W-2
     - A wire ring on ``scan_en_west_tree_0_237_net`` (M2) stays in release
       1.1's routed top. The routing check passes it, but it is a routing
       fault that a reader of the hand-off will ask about.
     - low
     - The grade's top removes it. The top was placed and routed again,
       so the net was routed afresh.
     - the wire ring check (``make wire-rings``, scripts/wire_rings.py) on
       the grade's routed top, run by ``make signoff``

The plan's latency budget sums to 50 cycles while the design measures 51
(Malindi-WMR Block Specification, section 5.1), and the grade keeps release
1.1's measured 51 cycles, within the limit of at most 56 cycles and constant.
