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
RTL (eqcheck, exit 0).

The tile's sign-off run (``signoff run signoff/wmr_tile_1600.toml --record``,
out folder build/signoff/wmr_tile_1600) passed 28 checks, setup +43.8 ps and
hold +9.9 ps, 1,600 Mpixel/s and latency 51, and failed the goal
nets_rerouted: 10,248 against the derived 9,000.  The derivation counted
only the nets of changed cells and left out the nets that the router moves
aside around them.  The goal stands unchanged and the miss is open.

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
grade's tile views did not close: setup went from -39.3 ps to -29.0 ps by
threshold swaps and to -18.8 ps after routed repair, with 41 cells added,
579 resized and 726 moved, and hold at +10.0 ps.  Its cause was not read
yet.  The wire rings on three scan enable nets were routed afresh in the
round, and the result was not checked.
