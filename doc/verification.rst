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

3. Testbench
================================================================================

3.1 Ports and timing
--------------------------------------------------------------------------------

The testbench (``wmr_tb``) drives clk_core at the period given by plusarg
``period_ns`` (0.673 ns by default) and clk_cfg at 5 ns, with a start phase
taken from the seed, so the two clocks drift against each other. Inputs of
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
on, and does not rise from the fourth cycle of clk_cfg after rst_core_n falls
until the core reset ends. cfg_rdata is 0 while cfg_ack is low and holds
while it is high.

3.3 Directed reset checks
--------------------------------------------------------------------------------

The runs ``reset_core``, ``reset_cfg`` and ``reset_both`` start with directed
checks written in the testbench, made while lines with every alpha at 0 are
sent. Both resets then clear the block, and the case file runs. The directed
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
                after a core reset that follows writes to every RW register
reset_cfg       rst_cfg_n asserted in each cycle of clk_cfg of one write,
                the write being performed or not but never half, and an
                acknowledged write kept; a read and a write in the first
                cycle after the reset; a control point write held by the
                pass of a POINTS commit, and a curve write held by a
                gap-free line, each cancelled by rst_cfg_n, with the next
                read getting its own acknowledge and data and frames of a
                rectangle window checked before and after (below)
reset_both      both resets asserted in each cycle of clk_core of one write,
                the register then holding its reset value; accesses in the
                first cycle after the resets; reset values
==============  ================================================================

For the cancelled writes, window 0 is a rectangle with its corners at half
pixels, so that the inside parity of every pixel centre is plain (pixels
101 to 400 of each line inside). Its inner curve entries are all
``0xA0000000`` and its outer ones all ``0x15500000``, so every pixel of
window 0 has alpha 0xA00 inside and 0x155 outside, whatever its distance.
Frames of four gap-free lines of 700 pixels are checked against this. The
cancelled control point write would have moved the top edge's middle point
to line 2.5, and the following POINTS commit would have changed the parity
of pixels in lines 0 to 2. The cancelled curve write would have set outer
entry 255, which every pixel 16 or more pixels from the rectangle reads,
to alpha 0xFFF.

3.4 Runs
--------------------------------------------------------------------------------

The testbench has the eleven runs listed in the following table. Each run
reads ``tests/cases/NAME.case`` for its plusarg ``test=NAME``. The figures
come from the sign-off bench check of both levels at commit 1dbfe96, which
builds the testbench in Verilator and runs every entry in turn. Every run
printed ``FIGURE latency_cycles 51`` and passed. The last column is the
time of the same run in the simulator from a random two-state start of
every register of the block.

==========  ===============  ==========  ===========  ===========  ===========
Run         Pacing           Simulated   Verilator    Rate (Mpps)  Simulator,
                             (us)        (s)                       random (s)
==========  ===============  ==========  ===========  ===========  ===========
workload    full             86          31.5         1442.4       4.1
paced       four             92          23.8         99.5         4.1
gaps        random, seed 7   100         28.3         87.3         3.5
frames      four             67          20.3         546.7        3.2
overflow    full             80          20.1         204.4        3.9
curves      random, seed 3   49          15.6         813.8        2.9
commits     random, seed 5   185         43.6         88.5         5.0
far         full             72          21.0         277.4        3.3
reset_core  random, seed 13  81          24.0         139.1        2.6
reset_cfg   random, seed 17  106         32.9         428.7        4.6
reset_both  four             76          21.0         142.4        3.2
==========  ===============  ==========  ===========  ===========  ===========

The pixel rate counts valid output pixels from the first to the last valid
output of a run, so only the workload run, which sends 3,840-pixel lines
without gaps after its set-up, measures the block's throughput. The runs
also print ``FIGURE video_start_ns`` and ``FIGURE video_end_ns``, the times
of the first and last valid output, which bound the workload's window for
power.

Together the runs take 215 s in Verilator, against the 40 s that the
sign-off command asks for. About 1,100 gated clocks each give Verilator an
event to test at every step, so it simulates about 9,000 cycles of clk_core
a second whatever the activity. Most simulated time is set-up: every case
starts from reset and writes up to 1,024 curve entries at about 40 ns a
transfer, and each commit costs a flattener pass of about 10 us.
