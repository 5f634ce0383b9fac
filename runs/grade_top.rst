================================================================================
Release 1.2: the Top of the 1.6 GHz Grade
================================================================================

1. Timing ECO on release 1.1's top
================================================================================

The ECO (``make wmr_1600_eco-route``, flow/wmr_1600/eco.tcl) starts from
release 1.1's routed top with the grade's tile views.  It swaps thresholds
within footprints, opens the wire rings of three scan enable nets, repairs
on extracted wires with routing of the changed nets, and repairs hold at FF.
Its targets are 40 ps for the falloff and video stages and 10 ps for the
rest.  The figures below come from its run on the tile of section 3 of the
record of the first run at 625 ps.

================  ============  ===========  ==========
Step              Setup (ps)    Hold (ps)    SLVT (top)
================  ============  ===========  ==========
Start             -39.3         +10.2        17.4%
Threshold swaps   -29.0         +10.2        17.4%
Routed repair     -19.3         +10.0        17.7%
================  ============  ===========  ==========

The round added 73 cells, resized 627 (307 threshold swaps) and moved 891.
It ended 19.3 ps short, with 19 registers or buses failing.

2. Failing paths after the ECO
================================================================================

The list of failing paths by register (report of the probe step,
build/wmr_1600_eco/reports/probe.failing.tsv) splits each worst path into
logic, buffers, wire, and the skew between launch and capture.  Its worst
entries are as follows.

=========================================  =======  ======  ======  ======  =====  ==========
Capturing register                         Slack    Skew    Logic   Buffer  Wire   Best wire
=========================================  =======  ======  ======  ======  =====  ==========
u_flatten.u_homography.acc[1]              -19.3    -80.2   421.8   0.0     49.9   15.3
u_flatten.u_homography.acc[0]              -18.8    -14.2   421.1   74.0    48.9   23.9
u_flatten.u_segment.offset                 -16.7    -57.3   412.1   47.6    28.4   13.3
u_flatten.u_homography.acc[2]              -15.6    -77.4   406.8   19.6    45.7   23.2
u_flatten.u_segment.projection             -14.5    -56.7   412.8   21.8    48.6   17.0
u_flatten.u_subdivide.sum_y                -10.7    -11.3   485.9   0.0     26.3   6.0
u_regs.core_rdata                          -9.0     -32.8   240.0   166.2   69.1   16.1
u_sched.g_coef[0].r6_low                   -4.4     -41.4   440.0   0.0     16.2   4.6
=========================================  =======  ======  ======  ======  =====  ==========

All times are in ps.  The flattener's paths hold 400 to 500 ps of logic,
already on SLVT cells, in a 625 ps cycle.  Most of the rest is skew from
the clock tree of release 1.1's top, which the grade keeps in an ECO, and
wire that the best wiring would halve.  The register port's read data
loses 235 ps in buffers and wire against 16 ps for its best wire.  Skew
and wire both come from where release 1.1's placement left these cells,
which an ECO moves only along their rows.

3. Repair probes
================================================================================

Each probe (``make wmr_1600_eco-probe``, flow/wmr_1600/eco_probe.tcl)
repairs setup on the ECO's result and is taken back.  The figures are the
worst and total setup slack after each.

===========================================  ============  ============
Probe                                        Setup (ps)    TNS (ps)
===========================================  ============  ============
Start, extracted wires                       -19.3         -1,554.1
1 sizing, no cell moves                      -19.3         -1,554.8
2 high effort, logic open to rewriting       -19.3         -1,554.9
3 as 2, with cell moves                      -19.3         -1,554.9
4 as 3, with cones of logic rebuilt          -19.3         -1,554.9
5 every kind of move named                   -19.3         -1,555.0
6 global-route estimates, before repair      -27.2         -1,945.7
6 high effort on global-route estimates      -17.4         -737.4
===========================================  ============  ============

On extracted wires repair found no step that paid.  On global-route
estimates, which read 7.9 ps worse than the extraction, it rebuilt cones of
logic and resized about 4,000 cells, and still ended 17.4 ps short.  The
path reports thus show that the top cannot meet setup at 625 ps by ECO.
The fallback of the plan (architecture, section 12) applies to the top.

4. Top placed and routed again at 625 ps
================================================================================

The grade's top (``make wmr_1600-final``, flow/wmr_1600/wmr_1600.mk) is
synthesized from release 1.1's RTL with the grade's functional
constraints, and placed and routed with release 1.0's floorplan, grid,
placement, clock tree and routing scripts, on the grade's tile views.  The
pin placer follows the netlist, so a step after the floorplan
(flow/wmr_1600/pins.tcl) puts 209 of the 528 pins back where release 1.0's
top has them.  The routed netlist is proved equal to release 1.1's RTL
(``make wmr_1600-equiv``, equivalence checker, exit 0).

Its sign-off configuration keeps release 1.1's ports, pin shapes, pin
order, outline, SRAM and tile places, and the grid above the signal layers
([frozen] in signoff/wmr_1600.toml), and bounds cell area at 8,969 um2, the
upper edge of the utilization point (derived in that file before the
layout was built).  A trial of the same flow in a scratch build, before
the pins step and on the tile of section 3 of the first run's record,
routed at +10.2 ps.

5. Own checks on the first layout, and the settings of the top
================================================================================

The own checks on that layout (revision 97934b8) passed the SLVT share, the
four-state simulation, the scan shift, the latency on the routed netlist and
the level skew, and failed three.

* Floorplan: 63.9% utilization (9,255 um2) against 61.0% to 63.0%.
* Stage slack by level: the video input stage s0 at 26.6 ps, behind the
  270 ps input budget and the hold buffers of its ports.
* Flat timing: setup -22.6 ps at SS on 138 paths from scan_in ports to the
  tiles' chain heads and the scheduler's scan inputs, each behind five or
  six hold buffers (release 1.1's top had three on scan_in[24]), and hold
  -9.9 ps at FF on video and scan outputs, whose registers the new clock
  tree clocks 60 ps before the flat check's reference register.

Against release 1.1's top the standard cells grew by 249 um2: hold buffers
by 89, logic by 93 and repair buffers by 58.  A probe found no area to win
back on the routed layout (repair_timing -recover_power changed nothing).
The settings of the grade's top (flow/wmr_1600/settings.tcl, read by
flow/wmr/setup.tcl through LEVEL_SETTINGS) were then tried in scratch
builds of the same flow, one change a build.  Each row below is a whole
build from synthesis to the final stage, judged by the floorplan, stage
slack and flat checks.

=====  ==============================================  ======  =========  ==========  ==========
Build  Settings against the released top's             Util.   Stages     Flat setup  Flat hold
                                                                by level   SS (ps)     FF (ps)
=====  ==============================================  ======  =========  ==========  ==========
1      none (revision 97934b8)                         63.9%   s0 26.6    -22.6       -9.9
2      setup margin 0, input hold margin 0, output     64.0%   pass       -0.3        -5.0
       hold margin 25 ps
3      2 and spend_slack                               63.0%   pass       +5.9        +5.4
4      2 with a hold margin of 8 ps                    63.7%   s0 20.3    -12.7       -10.2
5      3 with a setup margin of 5 ps                   63.4%   pass       +8.7        +9.1
6      3 with an output hold margin of 35 ps           62.6%   pass       +6.2        -5.9
7      3 with an area price of 0.6                     63.6%   s0 24.8    -24.1       -9.2
8      3 with an area price of 0.3                     62.5%   pass       +1.7        +6.9
=====  ==============================================  ======  =========  ==========  ==========

The builds scatter by about 100 um2 and 20 ps for small changes, so a
single setting is not judged by one build.  In build 6 the hold repair at
FF could not reach the 35 ps output margin within the outputs' setup at SS,
and the top's own timing read -6.2 ps there too.  Build 8 passed every own
check with the most area in hand and is the grade's setting: setup margin
0, no extra input hold margin, 25 ps of output hold margin, and repairs
that give spare slack back to area at a price of 0.3.

6. Sign-off of the top
================================================================================

The first whole sign-off run of build 8 (S39, ``signoff run
signoff/wmr_1600.toml --record``) passed 30 checks, frozen, goals (cell area
8,910.5 um2 against 8,969) and levels among them, and failed one item of
the clock check.

::

    FAIL  clocks       15 of 16 items passed, 1883 s
            fail port_skew/func/SS/clk_core: 0.033118 ns (at most 0.03125),
            u_sched.g_bank[0].g_word[1].u_sram.rdata[6]$_DFF_P_/CLK at 0.378,
            mean 0.3449; 6 of 179 port registers over

The late registers are the scheduler's SRAM read registers that head scan
chains from scan_in ports, clocked by five LVT leaf buffers of the west
region.  A step after the route (flow/wmr_1600/clock_ports.tcl) now gives
each leaf buffer that clocks a port register more than 27 ps after the mean
arrival the SLVT flavour of its footprint.  On build 8 it swapped those
five buffers and brought every port register within 27 ps (rdata[6] from
+32.2 to +26.9 ps in the flow's timing), with setup and hold unchanged, and
it fails when a register stays late (seen with a 10 ps target).  The own
checks on the result passed, with flat hold at FF rising from +6.9 to
+9.3 ps.  S39 read the top's hold at FF at +0.015 ps, on scan_in[90] into
u_tile5/scan_in[10], an input path that no longer takes the extra input
hold margin.  Its recorded row was taken back, since the run failed.
