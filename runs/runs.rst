================================================================================
Malindi-WMR Runs
================================================================================

1. Table
================================================================================

Each row is one run of the flow at full size, in the order the runs were
made. Setup slack is at SS, hold the worst of SS and FF, both from the flow's
own timing at the stage reached (ideal clocks before the clock tree). Area is
standard-cell area without fill. A dash marks a figure that the stage does
not give.

==  =========================  ==========  =========  =======  ========  ========  =====  ==========  ======
#   Run                        Stage       WNS (ps)   TNS      Hold      Overflow  DRC    Area (um2)  Util
==  =========================  ==========  =========  =======  ========  ========  =====  ==========  ======
1   tile, stand-in netlist     place       -70.7      --       --        --        --     --          --
2   tile, 8 evaluators         place       +16.3      0        +28.8     --        --     --          69.1%
3   tile, 10 evaluators        final       +13.6      0        +10.2     0         0      5,434.8     66.8%
4   tile, 10 evaluators,       final       +49.4      0        +11.0     0         0      5,485.1     67.4%
    40 ps setup margin
5   top, stand-in tile view    place       -21.8      --       +16.9     0.098     --     7,805       54.0%
6   top, first routed (A)      place       -8.1       -141     +16.7     --        --     --          55.2%
6   top, first routed (A)      cts         -34.6      -1,374   -30.3     --        --     --          --
6   top, first routed (A)      grt         -35.7      -3,093   -18.7     0         --     --          --
6   top, first routed (A)      final       -27.4      -1,778   -30.4     --        99     9,131       64.4%
7   top, second routed (B)     place       -1.0       -2       +15.8     --        --     --          --
7   top, second routed (B)     cts         -14.3      -142     +3.2      --        --     --          --
7   top, second routed (B)     grt         -28.8      -598     +2.5      0         --     --          --
7   top, second routed (B)     final       -23.2      -359     +1.0      --        0      8,876       55.9%
8   top, wide M8 and M9 (C)    place       +19.7      0        +15.8     --        --     --          --
8   top, wide M8 and M9 (C)    grt         +12.2      0        +10.1     0         --     --          --
8   top, wide M8 and M9 (C)    final       +8.1       0        +10.1     --        10     --          --
9   tile, M5 at 2.7 um         place       +14.6      0        +28.9     --        --     --          --
9   tile, M5 at 2.7 um         grt         +47.0      0        +10.1     0         --     --          --
9   tile, M5 at 2.7 um         final       +48.0      0        +11.0     --        0      5,508.1     67.7%
10  top, channel stubs         place       +24.2      0        +15.7     --        --     --          --
    removed (E)
10  top, channel stubs         cts         +19.5      0        +10.0     --        --     --          --
    removed (E)
10  top, channel stubs         grt         +16.0      0        +10.2     0         --     --          --
    removed (E)
10  top, channel stubs         final       +10.7      0        +10.1     --        0      8,949       56.4%
    removed (E)
11  top, stage margin in       place       +24.2      0        +15.7     --        --     --          --
    repair (F)
11  top, stage margin in       cts         +19.7      0        +10.0     --        --     --          --
    repair (F)
11  top, stage margin in       grt         +15.8      0        +10.2     0         --     --          --
    repair (F)
11  top, stage margin in       final       +17.2      0        +10.1     --        0      --          --
    repair (F)
12  top, M5 at 2.7 um (G)      place       +24.9      0        +15.7     --        --     --          --
12  top, M5 at 2.7 um (G)      cts         +17.4      0        +10.0     --        --     --          --
12  top, M5 at 2.7 um (G)      grt         +13.2      0        +10.1     0         --     --          --
12  top, M5 at 2.7 um (G)      final       +15.1      0        +10.0     --        0      8,934       56.3%
13  tile, fixed outline        final       +48.0      0        +11.0     --        0      5,508.1     67.7%
13  top, fixed outline (H)     final       +6.1       0        +10.0     --        3      --          --
14  top, outer channels' M6    place       +24.5      0        +17.4     --        --     --          --
    cut back (I)
14  top, outer channels' M6    cts         +20.4      0        +10.0     --        --     --          --
    cut back (I)
14  top, outer channels' M6    grt         +19.8      0        +1.0      0         --     --          --
    cut back (I)
14  top, outer channels' M6    final       +7.4       0        +10.1     --        0      9,104       62.9%
    cut back (I)
15  top, trunk rows clear of   place       +22.8      0        +16.3     --        --     --          --
    M5 straps (J)
15  top, trunk rows clear of   cts         +20.3      0        +10.0     --        --     --          --
    M5 straps (J)
15  top, trunk rows clear of   grt         +13.9      0        +10.1     0         --     --          --
    M5 straps (J)
15  top, trunk rows clear of   final       +16.5      0        +10.1     --        0      8,991       62.1%
    M5 straps (J)
16  top, free-running chain    place       +22.3      0        +16.3     --        --     --          --
    ends (K)
16  top, free-running chain    cts         +18.1      0        +10.0     --        --     --          --
    ends (K)
16  top, free-running chain    grt         +13.4      0        +10.6     0         --     --          --
    ends (K)
16  top, free-running chain    final       +16.4      0        +10.2     --        0      8,979       62.0%
    ends (K)
17  tile at 625 ps, ECO        final       +40.5      0        +12.5     --        0      5,529.1     67.9%
    round 5 (L)
18  top at 625 ps, ECO on      route       -19.3      -1,558   +10.0     --        --     --          --
    release 1.1 (M)
19  top at 625 ps, placed      final       +5.6       0        +10.1     --        0      9,255       63.9%
    again, build 1 (M)
20  top at 625 ps, placed      final       +1.7       0        +6.6      --        0      9,049       62.5%
    again, build 8 (M)
==  =========================  ==========  =========  =======  ========  ========  =====  ==========  ======

Runs 17 to 20 are release 1.2's at 625 ps: (L) is recorded in
runs/grade_first_run.rst, (M) in runs/grade_top.rst, whose scratch builds 2
to 7 of the top's settings are listed there only.  Run 1 used a small
stand-in netlist to bring up the flow. The overflow of run
5 is the global placer's. From run 8 on, the top's area is standard-cell area
with taps, as the utilization check measures it. Whole sign-off runs are listed in section 2.

2. Sign-off runs
================================================================================

===  ===============  =========  ===================================================
#    Level and run    Verdict    Failing checks
===  ===============  =========  ===================================================
S1   wmr_tile, run 3  FAIL       gatesim (an RTL assertion before reset), mutants
                                 (24 of 30), record (no row yet)
S2   wmr, run 6       FAIL       electrical, slack, clocks, lvs, routing, drc, ir,
                                 crossings, levels, record
S3   wmr_tile, run 4  FAIL       ir (0.555% on VDD), and a stale pending row for
                                 record
S4   wmr_tile, run 9  PASS       none
S5   wmr, run 10      FAIL       ir (2.698% on VSS), clocks (port-register skew,
                                 3 of 181 over by 1 ps)
S6   wmr, run 11      FAIL       clocks, only on a stale pending row: the port
                                 registers passed at 32.9 ps; ir open (2.698% on
                                 VSS, listed)
S7   wmr, run 12      FAIL       ir (2.507% on VSS, at one bump point a strap);
                                 28 checks passed, drc and levels among them
S8   wmr, run 12      PASS       none (bump pads fed along their straps)
S9   wmr_tile, run 9  PASS       none (make signoff at 1006215, rebuilt from an
                                 empty build folder)
S10  wmr, run 12      PASS       none (the same make signoff, on S9's GDS)
S11  wmr_tile, run    PASS       none (fixed outline, scan_en timed in shift)
     13
S12  wmr, run 14      FAIL       crossings (resets in the shift mode), drc
                                 (V5.M5.EN.1 at two M5 slivers in the strip)
S13  wmr, run 15      FAIL       clocks (port-register skew 36.2 ps at the
                                 head of chain 133, limit 33.65)
S14  wmr, run 16      PASS       none (fixed outline, on S11's GDS)
S15  wmr_tile, run    PASS       none (make signoff at 71af696 from an empty
     13                             build folder; record 18 of 18)
S16  wmr, run 16      stopped    28 checks passed, record among them; drc and
                                 mutants were stopped by hand before their end
S17  wmr_tile, run    PASS       none (make signoff at e813aed from an empty
     13                             build folder; record 18 of 18)
S18  wmr, run 16      PASS       none (the same make signoff, on S17's GDS;
                                 record 21 of 21)
S19  wmr_tile, run    PASS       none (release run on S17's build; faults 5 of
     13                             5)
S20  wmr, run 16      PASS       none (release run on S18's build; faults 9 of
                                 9)
S21  wmr_tile, run    PASS       none (make signoff at v1.0 from an empty build
     13                             folder; record 18 of 18)
S22  wmr, run 16      PASS       none (the same make signoff; record 21 of 21)
S23  wmr_tile, run    PASS       none (release run on S21's build; faults 5 of
     13                             5)
S24  wmr, run 16      PASS       none (release run on S22's build; faults 9 of
                                 9)
S25  wmr_tile, run    PASS       none (make signoff of release 1.0 at 65b926d
     13                          from an empty build folder on a new machine;
                                 record 18 of 18)
S26  wmr, run 16      PASS       none (the same make signoff, on S25's GDS;
                                 record 21 of 21)
S27  wmr_eco1, ECO    PASS       none (release 1.1, recording run on the ECO
     round 1                        project's build at 88c6b88; 31 checks)
S28  wmr_tile, run    PASS       none (make signoff of both releases at 88c6b88
     13                             from an empty build folder)
S29  wmr, run 16      FAIL       mutants only: the machine ran out of memory
                                 and killed its Yosys (29 checks passed)
S30  wmr_eco1, ECO    stopped    killed by the same lack of memory after 8
     round 1                        checks had passed (mutants as in S29)
S31  wmr_eco1         stopped    release run on S27's build, killed by the same
                                 lack of memory
S32  wmr_eco1, ECO    open       27 checks passed, none failed, when it was
     round 1                        ended at the stop (mutants, drc, ir running)
S33  wmr_eco1         open       release run: 26 checks passed, none failed,
                                 when it was ended at the stop (faults not yet
                                 planted)
S34  wmr_tile, run    PASS       none (make signoff of both releases at 9a1b265
     13                             from an empty build folder; record 18 of 18)
S35  wmr, run 16      PASS       none (the same make signoff, on S34's GDS;
                                 record 21 of 21)
S36  wmr_eco1, ECO    PASS       none (the same make signoff, after S35, on
     round 1                        the ECO rebuilt there; record 21 of 21)
S37  wmr_eco1         PASS       none (release run on S27's build at 9a1b265;
                                 faults 9 of 9, record 21 of 21)
S38  wmr_tile_1600,   PASS       none (release 1.2's tile, recording run, 29
     ECO round 5                 checks; goals 8 of 8)
S39  wmr_1600,        FAIL       clocks only: six port registers up to 33.1 ps
     build 8                     from the mean arrival against 31.25 ps (30
                                 checks passed; its record row taken back)
S40  wmr_tile_1600    PASS       none (release run on S38's build; faults 4 of
                                 4, record 18 of 18)
S41  wmr_1600,        PASS      
     build 8 with                none (31 checks, clocks 16 of 16, goals 8 of
                                 8; setup +10.4 ps, hold +0.04 ps)
     port clocks                 
S42  wmr_tile_1600    PASS       none (release run on S38's build at 9976c49;
                                 31 checks, faults 6 of 6, record 18 of 18)
S43  wmr_1600         FAIL       faults only (6 of 9): the flat timing and skew
                                 faults' commands rebuilt release 1.0 in the
                                 run's partial copy of the build and failed on
                                 the clean copy (32 checks passed)
S44  wmr_1600         PASS       none (release run at a9556b1 on S41's build;
                                 33 checks, faults 9 of 9, record 21 of 21)
S45  wmr_tile, run    PASS       none (make signoff of all three releases at
     13                          a4d2bc7 from an empty build folder; record
                                 18 of 18)
S46  wmr, run 16      PASS       none (the same make signoff; record 21 of 21)
S47  wmr_eco1, ECO    PASS       none (the same make signoff; 32 checks,
     round 1                     record 21 of 21)
S48  wmr_tile_1600    PASS       none (the same make signoff; 30 checks,
                                 record 18 of 18)
S49  wmr_1600         PASS       none (the same make signoff; 32 checks,
                                 frozen, levels and goals passing, record 21
                                 of 21)
S50  wmr_eco1         FAIL       levels and record: release run at abc59d9 on
                                 the project's build, whose tile GDS was
                                 streamed again after its tile's run, so no
                                 tile run matched it and the power left out
                                 the tiles' (88.25 mW against 139.74); faults
                                 9 of 9 passed
S51  wmr_tile, run    PASS       none (whole run on this machine's build of the
     13                          tile at a0aac1f, for S52's levels check; 28
                                 checks, record 18 of 18)
S52  wmr_eco1, ECO    PASS       none (release run at edb7a5d on the layout
     round 1, ring               rebuilt at b6d3b2f; 33 checks, faults 9 of 9,
     routed afresh               levels and record 21 of 21 passing)
S53  wmr_tile_1600    FAIL       routing, as planted: CI's layout step in a
                                 scratch copy of the build with net _00001_
                                 unrouted (6 checks passed)
S54  wmr_1600         FAIL       routing, as planted: the same with net
                                 _000001_ unrouted (7 checks passed)
S55  wmr_eco1         FAIL       routing, as planted: the same with net
                                 _000001_ unrouted (7 checks passed)
===  ===============  =========  ===================================================

Each whole run covers the modes ``func`` and ``shift``. Runs S3 to S8 were
made with ``--record``, which writes runs/signoff.csv, so their record check
compared nothing (N/A).

Runs S9 and S10 are ``make signoff`` at revision 1006215 on a newly set-up
machine, from an empty build folder. The flow rebuilt the tile and the top
with the figures of runs 9 and 12 (tile setup +48.0 ps and 67.7% at the flow's
final report, top +15.1 ps and 56.3%), and the record check compared 18 of
18 tile items with S4's row and 20 of 20 top items with S8's, all passing.
S9 took 513 s and S10 1,294 s; S10's verdict reads 30 checks passed
(record included, which S8, being a recording run, left as N/A),
with setup +21.2 ps at SS, hold +3.7 ps at FF and drop 1.817%, as in S8.
The own checks of the same ``make signoff`` passed, except that the
floorplan step stopped on a stage name (``final``) that the check does not
know; revision c8f3b43 gives it ``route``, and the check then passed at
both levels (utilization 67.7% and 56.3%, chains up to 486 and 466).

Runs S15 and S16 are ``make signoff`` at revision 71af696 from an empty
build folder. S15 passed; S16 was stopped by hand during its drc and
mutants checks, so its verdict counts for nothing. Runs S17 and S18 are
``make signoff`` at revision e813aed from an empty build folder, with every
step passing: the flow rebuilt the tile and the top with the figures of
runs 13 and 16, S17 took 721 s and S18 1,304 s, and the own checks and the
hand-off check followed on the same build. Runs S19 and S20 are the release
runs (``make release``, ``signoff run --release``) on that build, which
plant every listed fault (section 7 of Fixed Outline).
Runs S21 to S24 repeat ``make signoff`` and ``make release`` at the tag
v1.0 (revision f93f918), from a new clone and an empty build folder: every
step passed again, the sign-off figures of S21 and S22 equal those of S17
and S18 line for line, and S23 and S24 passed with every fault planted.

Runs S25 and S26 are ``make signoff`` of release 1.0 from an empty build
folder on a new machine, started at revision 65b926d. The flow rebuilt both
levels with the figures of runs 13 and 16, and both sign-off figures lines
equal those of S17 and S18. The runs shared the machine with other work, so
S25 took 942 s and S26 4,751 s. The own checks of the same run used the
stage slack check as corrected for finding V-2 (design review, section 3),
which judges every register of the evaluator, chain and falloff pipelines:
0 of 64 stages lie below 35 ps in the flat check, the worst being the chain
stage s10 at 47.5 ps, where the check before the correction judged 35
stages. Every other own check and the hand-off check gave release 1.0's
figures.

Runs S28 to S30 are ``make signoff`` of both releases together at revision
88c6b88, in a new clone with an empty build folder, which took 103 minutes.
The flow rebuilt release 1.0's levels and the ECO with DEFs equal byte for
byte to those of S25, S26 and S27, and the ECO's frozen table equal to the
committed one. The tile passed (S28). The top's run S29 passed 29 checks and
failed only its mutant check, and the ECO's run S30 was ended after 8
checks: both were started side by side while the release run S31 of the
ECO and other work ran on the machine, which ran out of memory and killed
their Yosys and the ECO's run itself (``Out of memory: Killed process`` in
the kernel log, ``Yosys cannot read the RTL`` in the mutant check). Every
own check of both tops passed in the same run, and the hand-off check passed
for the tile and for release 1.0's top (16 figures within 1 ps) and for
release 1.1's LEF pins (530 pins and the size unchanged). Release 1.1's
hand-off timing failed for want of the killed run's figures, although its
views gave S27's (setup +22.5 ps, hold +9.5 ps). ``make signoff`` now runs
the two tops' sign-off one after the other. S32 is the ECO's sign-off run
again in that clone, and S33 the ECO's release run again in the project's
build.

Runs S34 to S36 are ``make signoff`` of both releases at revision 9a1b265,
whose build inputs are those of 88c6b88, in a new clone with an empty build
folder, with the two tops signed off one after the other. Every step passed
in 157 minutes. The DEFs of the tile, the top and the ECO, and the ECO's
frozen table, came out equal byte for byte to those of S25 to S27. The tile
(S34, 28 checks) and the top (S35, 30 checks) gave the figures of S17 and
S18 again, with their record checks passing 18 of 18 and 21 of 21. The
ECO (S36, 32 checks) gave S27's figures, and its record check compared 21
of 21 items with S27's row. The own checks of both tops and the hand-off
check followed on the same build. S37 is the ECO's release run, started
beside that ``make signoff`` in the project's build (S27's, at revision
9a1b265): it passed 33 checks in 89 minutes, its 9 planted faults among
them. S32 and S33 are superseded by S36 and S37. The machine's memory
peaked at 40 of 47 GB while S37 and the tile's sign-off ran beside the
top's build.

Runs S42 to S44 are release 1.2's release runs (``--release``, -j 4 for the
tile and -j 6 for the top), on the build of S38 and S41. The tile's S42
passed 31 checks in 47 minutes, its six planted faults among them (the scan
shift and latency faults added at 3bb73d4 included). The top's S43 failed
only its faults check: the release run copies a build of over 3 GB only in
part (files over 1 MB only where a fault's needs lists them), and for the
three faults on the flat timing and skew checks make found the grade
chain's earlier databases missing and rebuilt release 1.0 from synthesis,
which stopped at release 1.0's top on the tile's missing timing views, so
those commands failed on the clean copy. Revision a9556b1 lists every
database and timing view on the way to the parasitics for those faults. A
copy of the build reduced the same way then ran both commands clean
without rebuilding, and S44 passed 33 checks in 89 minutes, faults 9 of 9
and record 21 of 21. The same gap stood in the release 1.0 and 1.1
configurations' flat timing, skew and hand-off faults, whose release runs
had passed when the build was smaller; revision abc59d9 lists their chains
too, and each of those eight commands ran clean on a reduced copy without
rebuilding.

Runs S45 to S49 are ``make signoff`` at revision a4d2bc7, whose build inputs
are those of 3bb73d4, in a new clone with an empty build folder, started
beside S42 and S43. Every step passed: the five sign-off runs, the own
checks of the three tops and of the grade tile, and the hand-off check of
the five levels (8 figures within 1 ps each; both grade LEFs keep release
1.0's size, pins and obstructions). It took 296 minutes of wall time, of
which its script was held for about 62 minutes between steps so that no
two top-level runs started side by side with S43 and S44 (the machine's
free memory fell to 3.4 GB once, with four runs at work). The DEFs of all
five levels came out equal byte for byte to those of the project's build
(S38 and S41's for the grade). The grade's GDS files have the same sizes
as the project's and differ in 1,254 (tile) and 2,814 (top) bytes, which
were not traced to their records; GDS structures carry the time they were
written. The grade tile's run
S48 and top's run S49 gave S38's and S41's figures again (setup +43.4 and
+10.4 ps, hold +11.9 and +0.04 ps), and each record check passed.

S50 is release 1.1's release run at abc59d9, to try the faults' needs in
release 1.1's configuration. Its faults check passed 9 of 9, but its
levels and record checks failed on the project's build: that build's tile
GDS was streamed again on 24 December after the GDS merge began to fail
loudly, while its tile's own run is from 23 December, so no tile run had
judged that GDS and the top's power counted no tile power. ``make
signoff`` (S45 and S47) judges the same levels on one consistent build and
passed; the release run of release 1.1 was not run again on such a build.

S51 to S55 were run on a new machine whose build folder started empty and
was filled by a CI run. At a0aac1f the final stages fail on router
violations and wiring faults that signoff/pending does not list, and that
gate failed release 1.1's ECO: the flow's wiring check counted one fault, the 0.7 um
ring of wire on M2 of scan_en_west_tree_0_237_net at (59.301, 118.917),
which the router's checker and the sign-off routing check pass. From
b6d3b2f the ECO's edit stage removes that net's wire after the routed
repair and routes it again from a new incremental global route, and its
final stage reads 0 router violations and 0 wiring faults, with the
figures of the ECO unchanged (388 cells added, 186 removed, 0 moved, 871
nets rerouted) and the frozen table equal to the committed one. S51 is the
tile's whole run on the same build, which the ECO's levels check reads, and
S52 is the ECO's release run on the rebuilt layout: SIGNOFF PASS with 33
checks in 56 minutes at 8 cores, its 9 planted faults caught, the levels
check passing on S51's tile run and the record check 21 of 21, with
S27's setup +22.5 ps, hold +9.5 ps and power 139.74 mW again. The
hand-off views of the tile and the ECO were then built again, and ``make
handoff-check HANDOFF_LEVELS="wmr_tile wmr_eco1"``, with S51's and S52's
reports as the sign-off runs, passed both levels (8 figures within 1 ps
each) and the ECO's pins (530 pins, the macro's size, pin order and
obstructions equal to release 1.0's).

S53 to S55 show CI's three new layout steps failing on a planted fault. In
a scratch clone at edb7a5d with a copy of this build, ``damage_def.py
--unroute`` took the routing of the first routed signal net out of each
level's final DEF, and the step's own command (``signoff run
signoff/LEVEL.toml --only
placement,macros,grid,routing,slack,sdc,constrained,exceptions``) failed
each level on its routing check alone, naming the open net: _00001_ of the
grade tile (11 minutes), _000001_ of the grade top (15 minutes, beside
S52) and _000001_ of the ECO (16 minutes, beside S52).
CI's new own-check steps run the commands that the three configurations'
planted faults run, each of which failed on its fault in the release runs
S42 (grade tile), S44 (grade top) and S52 (ECO); the floorplan step checks
the grade tile and top in one command, where the faults check each alone.

3. Records
================================================================================

The runs that decided something have a record each:

* sizing.rst: the first synthesis and the sizing parameter.
* tile_scan_enable.rst: scan enable paths in the flow (run 1).
* tile_stage_slack.rst: the pipeline stage margin (runs 3 and 4).
* tile_signoff_1.rst: the tile's first whole sign-off run (S1).
* top_placement_1.rst: the top's first placement (run 5).
* top_first_pass.rst: the top's first routed layouts and its first whole
  sign-off run (runs 6 and 7, S2).
* second_pass.rst: the top's grid and timing, the tile's drop, and the
  whole sign-off runs of both levels (runs 8 to 12, S3 to S8).
* fixed_outline.rst: both levels on the fixed outline, the scan enable
  timed in the shift mode and the port hold margin (runs 13 to 16, S11
  onwards).
* eco1.rst: release 1.1's ECO on release 1.0's routed top, its rounds and
  its sign-off (S27 onwards).
* grade_first_run.rst: release 1.2's first run at 625 ps and the tile's ECO
  rounds (run 17, S38).
* grade_top.rst: release 1.2's top, the ECO on release 1.1's top, its
  probes, the top placed and routed again and its settings (runs 18 to 20,
  S39).

4. CI runs
================================================================================

Each row is a run of ``.ci/run`` on a clean checkout from an empty build
folder: CI's own run at 9a1b265, and at the other revisions a clean clone
run with an empty HOME on a quiet machine.

=========  ============  ===============================================
Revision   Result        Time and cause
=========  ============  ===============================================
9a1b265    passed        1,718 s (28.6 minutes)
cbb8299    not recorded  31 minutes: the steps after the top's flow
                         waited for cores that the layout runs held
f7686b6    19 passed     22 min 44 s, with that chain on four cores of
                         its own
96b7766    37 passed     44 min 50 s: the three layout steps added for the
                         grade tile, the grade top and the ECO took 574 to
                         678 s each, and one top-level layout step runs at
                         a time
=========  ============  ===============================================
