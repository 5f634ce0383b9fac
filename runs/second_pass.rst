================================================================================
Second Full Pass
================================================================================

1. Top power grid
================================================================================

The whole sign-off run S2 read 4.50% of static drop on VDD and 5.57% on VSS
at the top, against 2.5%, worst at the SRAMs on the west edge. Of the top's
87 mW at sign-off, the twelve SRAMs drew 74 mW (the specification's
estimates), and nearly all of it lies in the west and east regions. The
drop was high over the whole of both regions, near the bumps too, and the
M9 and M8 segments next to a feed point carried up to 17 mA. Each bump fed
one 1.6 um M9 strap, so most of the drop lay in spreading the current from
that point through the M8 and M9 mesh.

Run 8 (C) gave M8 and M9 straps of 1.7 um at a pitch of 5.4 um for each rail,
with the 1 um spacing that wide metal needs and below the 2 um width limit
of both layers, so that every bump pad covers three straps of its net, and
halved the M7 pitch to 5.4 um. The flow's own analysis fell from 5.8% to
2.3% and 2.6%. The router then left 10 M6 spacing markers in one channel:
an M7 strap that crossed a tile's east edge dropped its V6 array onto an M6
stub in the channel, 0.1 um from the tile's port wires. Removing the M7
straps that cross a tile edge left 8 markers, since the stubs also hang from
M7 straps inside the channels. Run 10 (E) removes both, the 7 edge straps
and 312 channel stubs, after the grid is built, and routed with no markers.

2. Tile drop
================================================================================

The tile's whole run S3 (run 4) failed only on its drop: 0.555% on VDD
against 0.5%, at a register near the east edge. The tile is fed over its M6
straps, and the cells reach them through the M1 and M2 rails and the via
stacks onto M5 straps every 5.4 um. Run 9 halves the M5 pitch to 2.7 um,
and its whole run S4 read 0.245% on VDD and 0.206% on VSS. The tile kept
+48.0 ps of setup and 67.7% utilization, and its whole run S4 passed.

3. Top timing
================================================================================

The top's repair may use SLVT since run 8 (the share was 3.8% of the 28%
allowed, and is 17.0% in run 10), repairs setup with 5 ps of margin after
routing as well, and repairs hold with 10 ps. Run 10 reads +10.7 ps of setup
and +10.1 ps of hold by the flow's timer, and sign-off S5 passed its slack
check in both modes at every corner.

The figures of the table below come from the sign-off runs named.

=============================  ===============  ===============  =============
Figure                         Before           After            Runs
=============================  ===============  ===============  =============
Top setup at SS                -12.1 ps         passed           S2, S5
Top hold at FF                 -2.9 ps          passed           S2, S5
Top drop, VDD                  4.50%            passed           S2, S5
Top drop, VSS                  5.57%            2.698%           S2, S5
Tile drop, VDD                 0.555%           0.245%           S3, S4
Port registers off the mean    74 of 181        3 of 181         S2, S5
=============================  ===============  ===============  =============

4. Stage margin and the last drop
================================================================================

Flat timing across both levels on run 10 left falloff s37 at 29.0 ps of
setup slack after routing, against the 35 ps that every pipeline stage keeps.
From run 11 on, the top's repair sees the clock pins of its pipeline stage
registers with 35 ps more setup uncertainty than the SDC's 20 ps. Flat
timing on run 11 read every stage at 47.5 ps or more (tile chain s10), s37
at 54.4 ps, and +17.2 ps of setup overall.

Whole run S6 (run 11) passed every check but two. The port registers passed
at 32.9 ps, so the pending row for their skew was stale and failed the
clocks check, and the drop on VSS was still 2.698%. Next to a VSS bump the
cells already read about 8 mV, so a large part of the drop lay below M6, in
the cells' rails and the via stacks onto M5 straps 5.4 um apart. Run 12
halves the M5 pitch to 2.7 um, as run 9 did in the tile. Run S6's ir check
took 18.9 mV at the south-west SRAM, the same check on run 12 read 17.4 mV
(2.480%) on VSS and 11.2 mV (1.604%) on VDD, and the router ended with no
marker.

5. Bump feed points
================================================================================

Whole run S7 (run 12) passed 28 checks and failed the drop on VSS alone, at
2.507% (17.6 mV at the south-west SRAM), where the ir check alone on the
same layout had read 2.480%. Up to run 12 each bump fed every M9 strap of
its net under its 16 um pad at a single point, at the pad's centre height.
A pad's cuts cover the whole part of each strap that lies under it, so the
grid stage now writes feed points one strap width (1.7 um) apart along that
part, nine a strap, and still never along a whole strap. The layout is
unchanged. The ir check on run 12 with these points read 1.287% on VDD and
1.817% on VSS, worst at the point SRAM in the north-west corner.

6. Whole run S8
================================================================================

Whole run S8, on run 12 with the new feed points and the tile's GDS of run
9, passed all 29 checks that apply (SIGNOFF PASS): setup +21.2 ps at SS,
hold +3.7 ps at FF, port registers within 28.8 ps of their mean, drop
1.287% on VDD and 1.817% on VSS, drc and levels among them. The tile's
whole run S4 passed on the same GDS. runs/signoff_excerpts.rst holds the
verdict lines of S4, S7 and S8.

7. Open after S5
================================================================================

* Drop on VSS at the top: 2.698% at the SRAM in the south-west corner,
  where the nearest VSS bump is 40 um away in both directions. It rests on
  the specification's SRAM power estimates.
* Port-register skew: three of the 181 registers at the top's ports lie
  34.7 ps from the mean arrival at SS, against 33.65 ps.
* Flat timing across both levels left one falloff stage (s37, lane 2) at
  29.0 ps of setup slack after routing, against 35 ps.

Sections 4 to 6 give what became of them: none is open after S8.
