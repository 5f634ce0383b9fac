================================================================================
Release 1.2: first run at 625 ps and the first ECO rounds
================================================================================

1. First run at 625 ps
================================================================================

Release 1.0's routed tile and release 1.1's routed top were timed under the
grade's configurations with ``signoff run ... --only timing`` (out folders
build/signoff/g12_first_tile and g12_first_top, with ``-D tile_dir=build/wmr_tile``
and ``-D top_dir=build/wmr_eco1``), and the flat check ran with the grade's
functional constraints (build/checks/g12_first/flat).

=====================  ============  ====================================
Run                    Setup (ps)    Failing endpoints
=====================  ============  ====================================
Tile, sign-off         +8.0          0 of 39,933
Top, sign-off          -25.5         315 of 29,299 (and the tile view's
                                     minimum period, 625.03 ps)
Flat, all levels       -39.3         435 of 150,848
=====================  ============  ====================================

The flat check put 14 of 64 limited stages below 35 ps.  The worst stage of
each group below the bar, flat and in the tile alone, was as follows.  The
tile's own figures come from the stage slack check after its fix (section 3).

================  =========  ==========  =========  =======
Group             Endpoints  Flat (ps)   Own (ps)   Gap
================  =========  ==========  =========  =======
chain s10         1,560      -0.5        4.8        5.3
evaluator s2      11,120     0.0         0.0        0.0
evaluator s3      4,880      11.3        11.3       0.0
evaluator s5      9,600      17.5        17.5       0.0
evaluator s7      2,960      9.7         9.7        0.0
merge s9          3,296      25.9        25.9       0.0
falloff lane s34  156        23.4        --         --
falloff lane s38  156        19.4        --         --
falloff lane s41  156        17.2        --         --
falloff lane s48  100        19.4        --         --
falloff lane s49  52         32.7        --         --
================  =========  ==========  =========  =======

Without a stage bar, the flattener's segment unit (-31.6 ps), homography
(-30.0 ps), subdivider (-25.1 ps), the scheduler's r3 to r8 (down to -10.7
ps) and the register port's read data (-39.3 ps flat) missed.  Hold passed
at FF flat (+10.2 ps).

2. Tile ECO
================================================================================

The tile ECO (flow/wmr_tile_1600/eco.tcl) aims each group at 35 ps plus its
gap and 5 ps for the extraction after rerouting (s10 at 46 ps, every other
register at 40 ps).  Four trial rounds set the method: targets from the
unfixed stage check's gaps (up to 87 ps) in round 1, the fixed gaps in
round 2, and in rounds 3 and 4 a lower price of the period and hold padding
of misses alone, which brought utilization from 69.8% back to 68.6%.  The
goals in the tile's configuration were written after these trial rounds, from
the first run's figures and the utilization point.

=========================  ===========  ===========
Figure                     Start        Round 4
=========================  ===========  ===========
Worst stage, own (ps)      -0.0 (s2)    40.8 (s7)
Worst stage, flat (ps)     -0.5 (s10)   40.8 (s7)
Hold at FF, flat (ps)      +10.2        +10.2
SLVT share of the tile     10.2%        20.4%
Utilization                67.65%       68.6%
Cells added, resized       --           568, 6,026
Cells moved                --           2,044 (at most 1.1 um)
=========================  ===========  ===========

The LEF written from the ECO is byte-identical to release 1.0's.  The chain
ports' minimum delays at FF keep the hold budget (east outputs at least
31.0 ps after the mean clock arrival against 20 ps assumed, west inputs with
13.0 ps of hold slack).  The routed netlist was proved equal to the patched
RTL (equivalence checker, exit 0).

The tile's sign-off run (``signoff run signoff/wmr_tile_1600.toml --record``,
out folder build/signoff/wmr_tile_1600) passed 28 checks, setup +43.8 ps and
hold +9.9 ps, 1,600 Mpixel/s and latency 51, and failed the goal
nets_rerouted: 10,248 against the derived 9,000.  The derivation counted
only the nets of changed cells and left out the nets that the router moves
aside around them.  The goal stands unchanged and the miss is open.

2.1 Round 5: threshold swaps along late paths
--------------------------------------------------------------------------------

The tile's sign-off run after round 4 (``signoff run
signoff/wmr_tile_1600.toml --record``) failed its goal nets_rerouted with
10,248 nets against 9,000.  Comparing the wiring of the start and final DEFs
as the frozen check does split them as follows.

==============================================  =======
Nets with changed wiring                        Count
==============================================  =======
Added cell, or a changed pin list               1,397
Resized cell of another footprint (2,017)       4,444
Moved cell (2,044 moved)                        2,924
Threshold swap only, cell not moved             1,153
Neighbours with no changed cell                 330
==============================================  =======

Repair's own threshold swaps stopped after 123 cells, once the worst end
gained no more, and the routed repair then made 4,432 swaps together with
sizing.  Its incremental route dropped the wires of every net of a changed
cell, swaps included.  Round 5 gives each cell on the worst path of every
end still below its target the SLVT flavour of its own footprint before the
routed repair (swap_late_paths in flow/lib/timing_eco.tcl), which swapped
2,154 cells, kept their wires and left 15 of 465 ends below target.  A try
of this alone read hold at FF 10.0 ps in the flow and 8.0 ps at sign-off,
on scan links behind SLVT launch flops, so hold now aims at 12.5 ps.

The following table compares round 4 with round 5.  The sign-off figures
come from the tile's recording run on round 5 (runs/runs.rst, S38).

=========================  ===========  ===========
Figure                     Round 4      Round 5
=========================  ===========  ===========
Nets rerouted              10,248       938
Cells moved                2,044        28
Cells resized              6,026        2,301
Cells added                568          273
Worst group (ps)           40.8 (s7)    40.5 (s3, s7)
Hold at FF, sign-off (ps)  +9.9         +11.9
Setup, sign-off (ps)       +43.8        +43.4
SLVT share of the tile     20.4%        16.9%
Utilization, sign-off      68.6%        67.9%
=========================  ===========  ===========

The LEF written from round 5 is byte-identical to release 1.0's, and the
routed netlist was proved equal to the patched RTL (equivalence checker, exit 0).  With
their SLVT registers the east outputs keep 12.6 ps of hold slack at FF
against the 20 ps that the neighbour's west inputs assume (eco.east_min.txt),
5 ps less than in round 4, and the west inputs 13.6 ps, so the chain port
budgets stand.  The round met every goal, and the tile's
sign-off run passed (S38).

3. Stage slack check
================================================================================

At 625 ps the stage slack check read the released tile's s5 at 69.0 ps, where
the flat check read 17.5 ps.  A probe showed that the timer sees an
extraction only once it is written and read back, so on routed databases the
check had timed no wires.  It now writes and reads the extraction.  With the
fix, release 1.0's tile at 673 ps still passes (lowest stage s2 at 48.0 ps).

4. Top ECO, round 1
================================================================================

Round 1 of the top ECO (flow/wmr_1600/eco.tcl) on release 1.1's top with the
grade's tile views of round 4 did not close: setup went from -39.3 ps to
-29.0 ps by threshold swaps and to -18.8 ps after routed repair, with 41
cells added, 579 resized and 726 moved, and hold at +10.0 ps.  The failing
paths, the repair probes and the fallback that followed are recorded in
runs/grade_top.rst.
