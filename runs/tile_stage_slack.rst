================================================================================
Tile Pipeline Stage Margin
================================================================================

The first routed tile at ten evaluators (run 3) met the clock with +13.6 ps,
but the specification asks for 35 ps of setup slack in every register stage
of the evaluator, chain and falloff pipelines after routing. The stage report
listed the accumulator stage (s2), the clamp (s3), the squares (s5), the
final add (s7) and the lag merge (s10) short of it. The flow repaired setup
with only 5 ps in hand, so repair stopped as soon as each path was positive.

The tile's setup margin was raised to 40 ps, so that repair keeps working
until every path has 35 ps and a little more. The tile was rerun from
synthesis through fill (run 4). The stage slack after routing, from the
flow's final stage report, is given below.

=====  ==============================  ==========  ==========
Stage  Content                         Run 3 (ps)  Run 4 (ps)
=====  ==============================  ==========  ==========
s2     accumulate                      13.6        49.4
s3     clamp                           17.6        51.5
s5     squares, first part             32.9        70.6
s7     final add                       22.5        54.7
s10    lag merge                       22.2        55.1
=====  ==============================  ==========  ==========

Cell area rose from 5,434.8 to 5,485.1 um2 (0.9%) and SLVT from 8.1% to
10.1% of cells. Routing stayed clean and hold came to +11.0 ps. The slack of
the sign-off timer on run 4 has not been read yet.
