================================================================================
Malindi-WMR Verification
================================================================================

1. Method
================================================================================

The reference model (model/) is the bit-exact statement of the function. A
generator in the model writes case files into tests/cases/, one for each run
of the top-level testbench. The testbench (tb/) reads a case file, drives the
video and register ports, and checks every output cycle: valid, start of
frame, end of line and data against the input 51 cycles earlier, and each
valid pixel's four alphas against the case file. It measures every pixel's
latency and fails if one differs from 51.

2. Case files
================================================================================

A case file is text with one command a line. A ``#`` starts a comment. Numbers
are hexadecimal without prefix. The file holds two command streams, run at the
same time by the testbench: the register stream (lines starting ``REG``) and
the video stream (lines starting ``VID``). Expected alphas (lines starting
``EXP``) are consumed by the output monitor in the order of valid output
pixels. Each stream keeps its own order.

The commands are listed in the following table.

======================================  ========================================
Command                                 Action
======================================  ========================================
``REG W addr data``                     register write
``REG C addr data mask``                register read, fail unless
                                        ``(rdata & mask) == data``
``REG P addr mask value``               read repeatedly until
                                        ``(rdata & mask) == value``
``REG M n``                             register mark n reached
``REG A n``                             wait until video mark n is reached
``VID L count sof pace``                send one line of count pixels, start
                                        of frame on the first if sof is 1, end
                                        of line on the last. pace 0 sends the
                                        line without gaps, pace 1 uses the
                                        run's pacing (plusarg ``pace``)
``VID G cycles``                        cycles without valid
``VID M n``                             video mark n reached (at the first
                                        cycle after the last command)
``VID A n``                             wait, sending no valid pixel, until
                                        register mark n is reached
``VID X count sof pace``                as L, but the outputs of the line are
                                        not held to EXP lines (their video
                                        and latency are still checked)
``VID N count sof pace``                as L, but without end of line on the
                                        last pixel, so the next command's
                                        pixels continue the line unless it
                                        starts a frame
``EXP count alpha``                     the next count valid output pixels
                                        have the 48-bit alpha value alpha
``RST core cfg cycles``                 assert the named resets (1 = assert)
                                        for the given cycles of clk_core
                                        (core) or clk_cfg (cfg alone); pixels
                                        in flight are dropped from the
                                        checks
``END``                                 end of the case
======================================  ========================================

Pixel data are chosen by the testbench and are not in the case file. The run's
pacing (plusarg ``pace``) is one of ``full`` (every cycle valid), ``four``
(four valid cycles in five) and ``random`` (random gaps, seeded by plusarg
``seed``). A case file is written so that its expected alphas do not depend
on the pacing: every register write whose effect depends on timing is
fenced by marks.

The generator (``python3 -m model.cases``) builds each case twice. The first
build writes every curve entry of the windows that it uses and records the
entries that its pixels read. The second build, which is written out, writes
only those entries, so an unwritten entry never reaches an output, also from
a random start state. The case ``curves`` writes all 256 entries of every
window. Curves are written after the first commit, while its flattener pass
runs.

3. Testbench
================================================================================

3.1 Ports and timing
--------------------------------------------------------------------------------

The testbench (``wmr_tb``) drives clk_core at the period given by plusarg
``period_ns`` (0.673 ns by default) and clk_cfg at the period given by plusarg
``cfg_period_ns`` (5 ns by default), with a start phase taken from the seed,
so the two clocks drift against each other. The clocks are asynchronous, so
runs without much register traffic at 5 ns take a shorter clk_cfg period at
an odd ratio to clk_core, which also varies the phase at the crossings. Inputs of
both ports change on the falling edge of their clock and outputs are sampled
there. While vin_valid is 0 the testbench drives random values on vin_sof,
vin_eol and vin_data, and between transfers it drives random values on
cfg_we, cfg_addr and cfg_wdata.

Each run starts with both resets asserted from time 0, rst_core_n for 64
cycles of clk_core and rst_cfg_n for at least 8 cycles of clk_cfg. No output
is judged before 32 cycles of clk_core into a core reset, so a run also passes
when every register of the block starts at a random value.

3.2 Streams, resets and expected alphas
--------------------------------------------------------------------------------

``RST`` and ``END`` are barriers: both streams reach them before they act. A
core reset (alone or with rst_cfg_n) is counted in cycles of clk_core, a
register-port reset alone in cycles of clk_cfg, and the video stream sends no
valid pixel while a reset is asserted. The register stream starts its next
transfer in the first cycle of clk_cfg after the reset ends.

The input stage leaves reset through a two-register synchronizer, so the
testbench sends no valid pixel in the first 4 cycles of clk_core after
rst_core_n rises. Pixels in flight when rst_core_n falls are dropped from the
checks. From 32 cycles after rst_core_n falls until 51 cycles after it rises,
every output must be 0.

EXP values are taken in order by the valid pixels of ``L`` and ``N``
commands as they are sent. A pixel dropped by a reset therefore still takes
its EXP value, as in the model's replay.

A register-port reset withdraws a transfer under way: the request falls at
once, and the transfer is not repeated. The register port is also checked
throughout each run: cfg_ack rises only after a request, never falls while
the request is held, stays low from the fourth cycle of a register-port reset
on, and does not rise while the core is in reset, once 4 cycles of clk_cfg
and also 4 cycles of clk_core plus 3 cycles of clk_cfg have passed since
rst_core_n fell. cfg_rdata is 0 while cfg_ack is low and holds
while it is high.

3.3 Directed reset checks
--------------------------------------------------------------------------------

The runs ``reset_core`` and ``reset_cfg`` start with directed checks
written in the testbench, made while lines with every alpha at 0 are sent.
A closing reset then clears the block, of the core alone in ``reset_core``
and of both domains in ``reset_cfg``, and the case file runs. The directed
checks are listed in the following table. Resets are at their minimum length
(32 cycles of clk_core, 4 cycles of clk_cfg).

==============  ================================================================
Run             Directed checks
==============  ================================================================
reset_core      register reset values after the first reset; rst_core_n
                asserted in each cycle of clk_core of one write to a
                homography register, from its request to 8 cycles past its
                end, the write being performed after the reset unless it was
                acknowledged before the reset ended; a read and a write in
                the first cycle of clk_cfg after the reset; no acknowledge
                for a read started while the core is in reset; reset values
                after a core reset that follows writes to every RW register;
                then the same with both resets asserted together, the
                register holding its reset value at every point
reset_cfg       rst_cfg_n asserted in each cycle of clk_cfg of one write,
                the write being performed or not but never half, and an
                acknowledged write kept; a read and a write in the first
                cycle after the reset; a control point write held by the
                pass of a POINTS commit and cancelled by rst_cfg_n; a POINTS
                commit left pending by the waiting table, with both kept
                across rst_cfg_n; a curve write held by a gap-free line and
                cancelled by rst_cfg_n; after each cancel the next read gets
                its own acknowledge and data; frames of a rectangle window
                checked before and after (below); a closing reset of both
                domains during lines, with a table active, a pass running
                and a commit pending
==============  ================================================================

For the cancelled writes, window 0 is a rectangle with its corners at half
pixels, so that the inside parity of every pixel centre is plain (pixels
101 to 400 of each line inside). Its inner curve entries are all
``0xA0000000`` and its outer ones all ``0x15500000``, so every pixel of
window 0 has alpha 0xA00 inside and 0x155 outside, whatever its distance.
Frames of two gap-free lines of 700 pixels are checked against this. The
cancelled control point write would have moved the top edge's middle point
to line 2.5, and the table of the pending POINTS commit would have changed
the parity of pixels in lines 0 and 1. The cancelled curve write would have
set outer entry 255, which every pixel 16 or more pixels from the rectangle
reads, to alpha 0xFFF.

3.4 Runs
--------------------------------------------------------------------------------

The testbench has the eleven runs listed in the following table. Each run reads
``tests/cases/NAME.case`` for its plusarg ``test=NAME``. The figures come
from the sign-off bench check of the top level (``--only lock,design,bench``)
at revision 18a165f, which builds the testbench in Verilator and starts
every run at once on a shared machine. The time is the processor time of
each run, which the check adds up. Every run printed
``FIGURE latency_cycles 51`` and passed. The slots run was added later; its row comes from the
same check at a later revision, whose log gives no time for a single run.

==========  ===============  =========  ==========  ======  ===========  ===========
Run         Pacing           clk_cfg    Simulated   Passes  Verilator    Rate (Mpps)
                             (ns)       (us)                (s)
==========  ===============  =========  ==========  ======  ===========  ===========
workload    full             5.0        44          1       7.0          1485.9
paced       four             2.3        18          1       3.2          150.0
gaps        random, seed 7   1.9        19          1       3.9          131.2
frames      four             2.7        33          1       8.9          470.1
overflow    full             2.1        17          1       3.2          138.2
curves      random, seed 3   1.1        22          1       6.6          233.3
commits     random, seed 5   1.7        41          3       8.8          50.4
far         full             2.9        19          1       2.8          126.9
reset_core  random, seed 13  1.3        33          2       8.3          153.2
reset_cfg   random, seed 17  5.0        33          3       10.4         757.1
slots       full             1.3        14          1       --           208.0
==========  ===============  =========  ==========  ======  ===========  ===========

The pixel rate counts valid output pixels from the first to the last valid
output of a run, so only the workload run, which sends four 3,840-pixel
lines without gaps after its set-up, measures the block's throughput. The
runs also print ``FIGURE video_start_ns`` and ``FIGURE video_end_ns``, the
times of the first and last valid output, which bound the workload's window
for power.

Together the runs take 63 s, against the 40 s that the sign-off command asks
for. About 1,100 gated clocks each give Verilator an event to test at every
step, so it simulates 6,000 to 9,000 cycles of clk_core a second whatever the
activity, and a shorter clk_cfg period adds steps. Each commit costs a
flattener pass of about 15,500 cycles (10.4 us), and the runs hold 15 passes,
the last of ``reset_cfg`` cut short by its closing reset. The workload keeps
clk_cfg at 5 ns, so its 753 curve writes and 203 set-up writes take about
35 us of its 44 us. The same runs took 215 s before curve writes were
limited to the entries that pixels read and moved into the first pass.
Revision bd45638 moved window 0 of ``far`` to 800 to 1,100 px from the
lines in both directions. That run, started alone from the same Verilator
build outside the sign-off command, passed in 3.9 s of processor time.

3.5 Coverage and mutants
--------------------------------------------------------------------------------

The sign-off coverage check gave the figures in the following table. The last
two columns come from the whole sign-off runs S4 (tile) and S5 to S8 (top, the
same figures in each) of runs/runs.rst, which ran before the case ``slots``
was added.

=====================  ===================  ===================  ===================
Item                   Top, 18a165f         Top, runs S5 to S8   Tile, whole run S4
=====================  ===================  ===================  ===================
Lines                  99.86 % (1385/1387)  100 % (1387/1387)    100 % (217/217)
Branches               99.41 % (502/505)    99.80 % (504/505)    100 % (49/49)
=====================  ===================  ===================  ===================

In runs S5 to S8 the one branch not reached is the segment setup's front stage
waiting for its back stage (``wmr_segment.sv``, the else of line 92).
At revision 18a165f the branches not reached were the scheduler's rollback
of its record pipeline when a curve write takes a coefficient beat's slot,
the segment setup's front stage waiting for its back stage, and the line
number held at 4,095. The curve rewrite during a paced line and the frame of
4,097 lines reach the first and the last. The segment setup's front stage
takes about 59 cycles a chord and its back stage about 40, so the front
never waits.

The mutant check gave the figures in the following table. Both runs of each
level are sign-off runs of the mutant check alone (``--only mutants``) at
revision 2fe9402, the first without the case ``slots`` and the second with
it, and they draw the same mutants. A mutant counts as caught when a run
fails or hangs. With ``slots``, which the check runs first, six mutants of
the register port and the flattener (7 to 10, 98 and 104) hang in its first
poll, where ``paced`` failed on five of them before. The bench time is the
processor time summed over the runs of a sign-off bench check (``--only
bench``) of the same revision, without and with ``slots``, on a shared
machine.

=====================  ==============  ==============  ==============  ==============
Item                   Top, without    Top, with       Tile, without   Tile, with
=====================  ==============  ==============  ==============  ==============
Mutants, all           27 of 30        29 of 30        26 of 30        28 of 30
Mutants, control       15 of 20        15 of 20        18 of 20        18 of 20
Bench time (s)         37.5            39.2            38.7            38.5
=====================  ==============  ==============  ==============  ==============

The case ``slots`` places chords in chosen evaluator slots, with the
minimum of a window taken from one slot over many pixels and distances that
reach the upper columns of the square. Window 0 fills slots 0 to 60 with
arches that meet in cusps 400 to 700 px above three gap-free lines of 700
pixels, so a pixel below a cusp lies beyond the ends of both chords there,
hundreds of pixels away. Window 1 follows with a flat edge
600 px above the lines in slots 62 to 69, and chord 1 of its span 2, in slot
71, crosses every line to the left of every pixel. Both windows have reach
10 and curves whose entries alternate between the steepest rise and fall, so
every step of the curve position changes the alpha. The generator is
``tests/cases/slot_cases.py``, which uses the model's case builder
(``--map`` prints the slots of each line).

The case caught four mutants. Top mutant 5 counts the crossings of slot 71
into window 1 only when the slot holds window 0, which no line can reach
because a window has 64 records, so it loses the crossing of window 1 that
slot 71 holds. Top mutant 27 (slot 24) and tile mutants 7 and 29 (evaluators
7 and 2 of every tile) each change one carry of the square's reduction tree.
The carries of 27 and 7 change the sum only where the pixel lies beyond the
end of the chord and one part of its distance passes about 41 px and 357 px,
and that of 29 only where one part passes 512 px. In the earlier cases no
such pixel took its window's minimum from the mutated slot.

3.5.1 Survivors
................................................................................

The check does not try survivors at the top level for differences that no
output uses, because the design is too large. Where the reasons below rest on
a proof or a unit testbench, the mutated unit is a copy written by
``tests/mutants/apply.py`` with the one change that the check reports. The
unit testbenches do not count for the check. The equivalence proofs run with
``make -f tools/mutant_proof.mk BUILD=DIR mutant-proofs``, whose self-test
gives the same job two bad inputs (a state code bit of the segment setup
stuck at 0, and the stage 6 clock enable of the evaluator taken one stage
early) and passes only when both are reported as different.

The top-level survivors with ``slots`` are listed in the following table.

=======  ==========================================  ====================================
Mutant   Change                                      Status
=======  ==========================================  ====================================
3        stage 5 valid stuck at 1 at the clock       no output shows it (below); the
         enable of stage 6, slot 20                  proof gave no answer
93, 107  stage 2 valid stuck at 1 outside reset,     no top output shows it (below);
         slots 17 and 11                             not proved
95       the scheduler's copy of the prepared        no output shows it (below); not
         enables taken in every cycle but the        proved
         end of a load
101      a state code bit of the segment setup       proved equal
         stuck at 1 where it is already 1
108      bit 4 of the projection accumulator         caught by the evaluator unit
         inverted at the register, slot 40           testbench; no bench case
=======  ==========================================  ====================================

Mutant 3 lets stage 6 take stage 5 in every cycle. Stage 7 takes stage 6
only in the cycle after a valid stage 5, when both designs hold the same
value. The equivalence checker gave no answer (exit 2) on the evaluator, in
mode reset and in mode replace with the reset named, so the open prover
stands in (``tests/mutants/eval_proof.sh``, property directed reachability on
a miter of the evaluator and its copy, every output in every cycle, from a
start of zeros). Its self-test, the stage 6 enable taken one stage early,
failed at step 13 as it should. On mutant 3 the prover had not finished
when its limit of 50 minutes ended the run, so the mutant stays listed.

Mutants 93 and 107 make an evaluator's result valid in every cycle in which
its slot is in use, so the tile merges a minimum into lag cycles without a
pixel. The falloff and output stages force the alphas of those cycles to 0,
so no top output shows it, while the tile's own lag minimum does. Mutant 95
copies the enables of the next line into the prepared enables while that
line is still being prepared. The input stage reads them only at a line
start with the line prepared, when both designs hold the enables of the
load's end. These three would need a proof across units (tile, falloff and
output stage, or scheduler and input stage), which was not made.

Mutant 101 forces bit 1 of the state after the square steps of the segment
setup, which is 1 in both of the states that the step can take
(``FRONT_SQUARE`` and ``FRONT_ROOT_START``). The checker proved the
synthesized copy of ``wmr_segment`` equal to the reference of the RTL in
mode replace, in which every run of the copy from any power-up is a run of
the original. The signoff command does not take this proof, so the mutant
still counts as a survivor.

Mutant 108 adds or removes 2^-12 px in slot 40's projection at every pixel,
which shows only where that slot's chord end is the nearest point of its
window and the along distance crosses a step of 1/64 px, and no case holds
such a pixel. The evaluator unit testbench (``tests/unit/eval/run.sh``, 6,000
lines of random coefficients a seed against the model's squares) fails on
the copy, with about 510 of 36,000 squares wrong in each of seeds 1 to 3.

The tile-level survivors with ``slots`` are listed in the following table.
The tile check mutates the module, so every one of the eight tiles of the top
bench carries the mutant.

=======  ==========================================  ====================================
Mutant   Change                                      Status
=======  ==========================================  ====================================
10       a carry term of the square's reduction      caught by the evaluator and tile
         tree stuck at 0 (level 4, column 26),       unit testbenches; no bench case
         evaluator 6
26       stage 6 valid of evaluator 4 without its    no output shows it (below); not
         reset                                       proved
99       the curve-beat term of the local            no top output shows it (below);
         coefficient load stuck, so no tile takes    caught by the tile unit testbench
         a beat off the spine
103      start of frame of the lag group inverted    the eight inversions cancel;
                                                     caught by the tile unit testbench
=======  ==========================================  ====================================

Mutant 10 lowers a square by 2^26, and only where the along distance passes
about 344 px, or where both parts pass about 98 px (the check names
the block but not which of its two full adders, so both were tried). It
shows where the mutated slot's square is also within 2^26 of its window's
minimum, and neither ``far`` nor ``slots`` holds such a pixel in slots 6, 16
and so on. Both unit testbenches fail on each:
the evaluator testbench with 6,440 to 6,895 (full adder 0) or 1,703 to 1,772
(full adder 1) wrong squares in each of seeds 1 to 3, and the tile
testbench at its first window minimum.

Mutant 26 leaves evaluator 4's stage 6 valid bit out of the reset, so in the
first cycle of a reset it can take stage 5's old valid bit and let stage 7
take a stale square. Stage 7's valid bit is reset, and the merge reads a
square only with it, so no output shows the stale square. A reset of 32
cycles clears stage 5 and then stage 6 anyway.

Mutant 99 passes every coefficient beat east as well as loading it. The
slot number of a passed beat wraps to 58 or more, which no later tile
decodes, and the falloff stage takes only curve beats, so no output of the
top shows it. Mutant 103 inverts the start of frame in each tile, and the
eight inversions cancel at the output. Both change the tile's own outputs,
and the tile unit testbench (``tests/unit/tile/tb_tile.sv``, seed 1) fails
on each copy at once (spine valid at cycle 30, lag group at cycle 22). It
counts for the tile's mutant check only if the tile's sign-off
configuration lists it as an extra bench.

4. Netlist checks
================================================================================

The project's own checks on the routed netlists are listed in the following
table, with their results on runs 9 (tile) and 12 (top). Each has a
self-test that gives it a bad input and passes only when the check fails.

==========================  ========================================  ==========================
Check (make target)         Result                                    Bad input of the self-test
==========================  ========================================  ==========================
latency-top                 2,048 pixels of one frame, each exactly   a copy of the netlist with
                            51 cycles, video unchanged, alphas 0,     one video_in valid
                            no unknown output after reset             register bypassed
latency-tile                one cycle for each of the lead, spine     the lag valid register
                            and lag groups, 9 cycles from lead to     bypassed
                            lag in the evaluator
flat-timing                 setup at SS +15.1 ps, hold +21.0 ps at    a clock 200 ps shorter,
                            SS and +10.0 ps at FF across both         150 ps of hold
                            levels; every stage of the evaluator,     uncertainty, a cut SPEF
                            chain and falloff pipelines at least
                            47.5 ps (chain s10)
level-skew                  75.7 ps across tile and top registers     one tile's clock tree
                            at SS (limit 120 ps)                      60% slower
scan-shift-tile, -top       every chain shifts its pattern            a broken chain
xprop                       no control output unknown after reset     a stand-in top with one
                                                                      unreset output register
==========================  ========================================  ==========================

On run 10, before the stage margin went into the top's repair, flat timing
left falloff s37 at 29.0 ps and failed. The latency benches run without delays on cell models built from the
typical Liberty, so they count cycles and do not time paths. They drive the
top with no window table loaded and no register access. Flat timing reads
both routed netlists with one SPEF of the tile for each of the eight copies,
one corner a session, and the SRAMs' typical view with the SDC's derate.
Skew is taken at the middle of each register's early and late arrival.


5. Reference model
================================================================================

The reference model (model/) is a Python package that needs Python 3.11 and
its standard library, and pytest for its tests. It has no build step. Its
modules are listed in the following table.

=============  ================================================================
Module         Content
=============  ================================================================
function.py    bit-exact arithmetic of the function: subdivision, homography,
               segment setup, line scheduling, evaluation, minimum and parity,
               falloff, and the number formats
block.py       the block at event level: register map, commits and passes,
               tables and frame boundaries, line preparation, resets
geometry.py    window outlines, homographies and curves for the cases
casefile.py    case file reader, and replay of a case file through the model
cases.py       the generator of the ten case files of the testbench
tests/         format tests and block tests (pytest)
=============  ================================================================

The model is run from the repository's top folder with the commands in the
following table.

==========================================  ====================================
Command                                     Action
==========================================  ====================================
``python3 -m pytest -q model/tests``        runs the format and block tests
``python3 -m model.cases [NAME ...]``       writes tests/cases/NAME.case for the
                                            named cases (all ten without a
                                            name), into ``--out DIR`` if given
``python3 -m model.casefile FILE ...``      replays case files and prints PASS
                                            or FAIL for each, exit 1 on a
                                            failure
==========================================  ====================================

The generator's inputs are the cases' own definitions in cases.py: windows,
homographies, curves, pacing, resets and seeds. For each case it builds the
register and video command streams, runs them through the block model and
writes the expected alpha of every checked pixel as ``EXP`` lines (section
2). Before a file is written it is replayed with either stream first, and
the generator stops if the expected alphas or register reads differ, so no
case depends on the timing between the two streams.

The testbench does not call the model. It reads the committed case file of
its run (plusarg ``test``) and holds every valid output pixel to the next
``EXP`` value, so a run needs neither Python nor the model. A change of the
model or of a case is followed by writing the case files again and
committing them with the change.

At revision fb6a263 the model's 54 tests passed, all ten committed case
files replayed with PASS, and the generator wrote ten files identical to the
committed ones.

6. Release 1.1
================================================================================

Release 1.1 adds INVERT, CONTROL bits 7:4, as a functional ECO on the
release 1.0 top. Its model, testbench and case changes are the patches
``eco/model.patch`` and ``eco/tb.patch``, which ``make eco1-src`` applies
with the RTL patch to a copy of the release 1.0 sources in build/eco1/src.
The release 1.0 files are not changed, and the sign-off configuration of the
ECO (``signoff/wmr_eco1.toml``) runs the patched bench on the patched copy.
E-1 to E-3 are the rows of release 1.1 in the design review.

6.1 Model
--------------------------------------------------------------------------------

The block model keeps the INVERT bits in CONTROL and rejects a CONTROL write
while a commit is pending, so the enables and the INVERT bits are written
together. A pass captures the INVERT bits with the enables and reach, and
each prepared line records them with the other table settings. On a line
that is on, an enabled window whose INVERT bit is 1 gives 4095 minus its
release 1.0 alpha. A disabled window, an off line and an output cycle
without valid give 0 whatever INVERT holds.

The block tests in ``model/tests/test_invert.py`` are listed in the following
table.

========================================================  =======================
Test                                                      Rule
========================================================  =======================
test_invert_resets_to_zero_and_reads_back                 read-write, reset 0
test_invert_write_is_rejected_while_a_commit_is_pending   rejected,
                                                          WRITE_REJECTED set
test_register_port_reset_keeps_invert                     rst_cfg_n alone keeps
                                                          it
test_inverted_window_gives_4095_minus_its_alpha           each window alone, all
                                                          four
test_inverted_window_that_is_not_enabled_stays_zero       0 unless enabled
test_invert_is_captured_at_the_start_of_the_pass          a write during the pass
                                                          is not in its table
test_invert_takes_effect_from_line_0_of_the_next_frame    old value to the end of
                                                          the frame, new from
                                                          line 0
test_abandoned_line_0_still_uses_the_new_invert           early start of frame in
                                                          line 0's preparation
                                                          (E-1)
test_off_lines_give_zero_for_inverted_windows             early start of frame,
                                                          extra line, unprepared
                                                          line (E-2)
test_lines_after_a_core_reset_give_zero_with_invert_set   lines after a core
                                                          reset (E-2)
========================================================  =======================

Two wrong copies of the model were tried against these tests, one that
takes INVERT from the register instead of the line's settings and one that
gives 4095 on off lines. Each failed two of the new tests. One release 1.0
test changes, because CONTROL bits 7:4 now read back. All 64 tests pass on
the patched copy.

With the patched block model and the release 1.0 generator, all eleven case
files (the ten of ``python3 -m model.cases`` and ``slots`` of
``tests/cases/slot_cases.py``) were written again into a scratch folder and
compared with ``cmp``. All eleven are identical to the committed release 1.0
files. With the patched generator, the seven cases that release 1.1 does not
change (paced, gaps, overflow, curves, commits, far and slots) are again
identical.

6.2 Cases
--------------------------------------------------------------------------------

Release 1.1 adds the case ``invert`` and changes four cases, as the
following table shows. Every valid pixel of every run is held to the
model's alpha, as in release 1.0.

==========  ==================================================================
Case        Release 1.1 content
==========  ==================================================================
workload    all four windows enabled and inverted (CONTROL 0xFF), so the
            sustained workload gives the pixel rate and the activity for
            power with inversion on
frames      windows 0 and 2 inverted and window 1 not, over early starts of
            frame (at a line start and in mid-line), lines past FRAME_LINES,
            FRAME_LINES cut in mid-frame, an unprepared line and lines up to
            4,095 (E-2)
reset_core  CONTROL 0xF5, so windows 0 and 2 are enabled and inverted and
            windows 1 and 3 are inverted but not enabled; rst_core_n asserted
            in mid-line with pixels in flight, a table waiting and a commit
            pending; reads from the first cycle after the reset; lines after
            the reset with CONTROL 0xF5 written again, every alpha 0 (E-2)
reset_cfg   a table with window 0 inverted and window 2 not; rst_cfg_n
            asserted at its minimum length as line 0 ends, with its pixels in
            flight; CONTROL and the other registers read from the first cycle
            after the reset, and the lines after it drawn with the table
invert      new, described below
==========  ==================================================================

The case ``invert`` has all four windows enabled over frames of three lines
of 256 pixels, and takes four tables, each with one window inverted. It is
written by ``python3 -m model.cases invert``.

1. Table 1 inverts window 0.
2. Once line 0 of a frame has begun, CONTROL is written with window 1's
   INVERT bit and a HOMOGRAPHY commit follows. The rest of that frame keeps
   table 1, and table 2 applies from line 0 of the next frame. CONTROL is
   written again during the pass (window 2's bit), which the register holds
   and table 2 does not.
3. A commit while table 2 waits stays pending, and a CONTROL write with
   window 3's bit is rejected and flags WRITE_REJECTED. The last line of the
   frame, which takes table 2 and starts the pending pass, is 1,000 paced
   pixels long, so that line 0's loads and INVERT travel the spine while that
   line's own pixels still run. During it, 48 curve entries are written again
   with the values that they hold, so that their spine slots meet line 0's
   loads and its INVERT without changing any alpha. Table 3 inverts window 2.
4. The last line of the frame that takes table 3 lasts 200 gap-free cycles,
   and a start of frame abandons line 0's preparation (E-1). Line 0 is off,
   and lines 1 and 2 are drawn with table 3.
5. Table 4 inverts window 3. The line that takes it is 1,000 gap-free pixels
   without end of line, so that line 0 starts at the start of frame that
   follows.
6. Window 3 stays inverted over an early start of frame, a line past
   FRAME_LINES and an unprepared line, where every alpha is 0 (E-2).

The testbench change is small, because the alphas come from the case files:
the reset checks of the directed part read CONTROL bits 7:0, and the writes
before a core reset set CONTROL to 0xFF, so that the INVERT bits are seen to
return to 0.

6.3 Runs
--------------------------------------------------------------------------------

The bench has twelve runs, the eleven of release 1.0 and ``invert``
(``+pace=random +seed=19 +cfg_period_ns=1.5``). The figures in the following
table come from the bench check of the sign-off run of the ECO configuration
(``--only lock,design,bench,coverage,mutants``, listed in section 6.4) on the
patched copy, with every run started at once on a shared machine. The time
is each run's processor time. Every run printed
``FIGURE latency_cycles 51`` and passed.

==========  ===============  =========  ==========  ===========  ===========
Run         Pacing           clk_cfg    Simulated   Verilator    Rate (Mpps)
                             (ns)       (us)        (s)
==========  ===============  =========  ==========  ===========  ===========
workload    full             5.0        44          9.3          1485.9
paced       four             2.3        18          4.6          150.0
gaps        random, seed 7   1.9        19          3.5          131.2
frames      four             2.7        33          10.9         470.1
overflow    full             2.1        17          3.8          138.2
curves      random, seed 3   1.1        22          6.8          233.3
commits     random, seed 5   1.7        41          9.6          50.4
far         full             2.9        19          3.0          126.9
reset_core  random, seed 13  1.3        34          8.9          164.2
reset_cfg   random, seed 17  5.0        48          10.9         528.1
slots       full             1.3        14          4.0          208.0
invert      random, seed 19  1.5        56          14.7         159.5
==========  ===============  =========  ==========  ===========  ===========

The runs took 90 s together. For a comparison at one load, the bench checks
of release 1.0 (``signoff/wmr.toml``) and of the ECO configuration were run
one after the other at the same revision, and took 63 s and 85 s. The seven
unchanged runs took 30.4 s and 33.7 s of these. The increase is the run
``invert`` (11.4 s), most of whose 83,000 cycles are its four flattener
passes, and the pass that ``reset_cfg`` now makes (13.5 s against 8.9 s).
The workload's pixel rate is that of release 1.0, 1,485.9 Mpps, which is one
pixel a cycle of clk_core.

On the release 1.0 RTL the same bench fails exactly the five runs with an
inverted window (workload, frames, reset_core, reset_cfg and invert), each at
its first inverted alpha, and the other seven pass.

6.4 Coverage and mutants
--------------------------------------------------------------------------------

The figures in the following table come from one sign-off run of the ECO
configuration, ``signoff run signoff/wmr_eco1.toml --only
lock,design,bench,coverage,mutants -j 4``, on the patched copy made from the
patches of revision 2ba09bc and the RTL patch of revision 3b155a7 of the RTL
change. The bars are those of release 1.0.

=====================  ====================  ====================
Item                   Release 1.1           Bar
=====================  ====================  ====================
Lines                  100 % (1418/1418)     90 %
Branches               99.81 % (520/521)     90 %
Mutants, all           29 of 30              26 of 30
Mutants, control       15 of 20              14 of 20
=====================  ====================  ====================

The one branch not reached is the one of release 1.0 (section 3.5), the
segment setup's front stage waiting for its back stage
(``wmr_segment.sv``, the else of line 92).

The patched RTL draws 50 mutants, like release 1.0, and the six survivors
are the mutants of release 1.0's survivors (section 3.5.1) at the same
places, where release 1.0's mutants 107 and 108 are now numbered 108 and
109. They are listed in the following table. No bench case was written for
them in release 1.1. None lies in logic that release 1.1 changes, and the
reasons of section 3.5.1 hold for each.

=======  ==========================================  ====================================
Mutant   Change                                      Status
=======  ==========================================  ====================================
3        stage 5 valid stuck at 1 at the clock       as mutant 3 of release 1.0: no
         enable of stage 6, slot 20                  output shows it, not proved
93, 108  stage 2 valid stuck at 1 outside reset,     as mutants 93 and 107: no top
         slots 17 and 11                             output shows it, not proved
95       the scheduler's copy of the prepared        as mutant 95: no output shows it,
         enables taken in every cycle but the        not proved
         end of a load
101      a state code bit of the segment setup       as mutant 101: proved equal in
         stuck at 1 where it is already 1            release 1.0, module unchanged
109      bit 4 of the projection accumulator         as mutant 108: caught by the
         inverted at the register, slot 40           evaluator unit testbench only
=======  ==========================================  ====================================

Of the 50 mutants, one lies in logic that release 1.1 adds: mutant 103 holds
the settings flag of a spine beat at 0 in the falloff stage's curve write
enable, so that every settings beat writes a curve entry. The bench caught
it. The draw is the sign-off command's own, so the new logic (the INVERT
register and its capture, the settings beat and the stage 50 inversion) is
judged by the cases of section 6.2 rather than by its share of mutants.

6.5 Review findings
--------------------------------------------------------------------------------

The bench runs that cover the review rows of release 1.1 are listed in the
following table.

=======  ====================================================================
Row      Bench coverage
=======  ====================================================================
E-1      ``invert``, step 4: table 3 changes INVERT, a start of frame
         200 cycles into the last line abandons line 0's preparation, and
         every alpha of lines 1 and 2 is held to the model, which draws them
         with table 3's INVERT
E-2      ``frames`` (windows 0 and 2 inverted over early starts of frame,
         lines past FRAME_LINES and an unprepared line), ``invert`` step 6
         (window 3), and ``reset_core`` (the lines after a core reset with
         every INVERT bit set), every alpha 0
E-3      not a bench matter: the stage slack report of the ECO layout
=======  ====================================================================

6.6 What was not run
--------------------------------------------------------------------------------

The netlist simulations (the sign-off command's gate-level runs, the latency
bench and the four-state simulation) are not part of these figures, because
they need the ECO's netlists, which the ECO stage builds. The unit
testbenches are not part of the sign-off checks, and their changes come with
the RTL patch.
