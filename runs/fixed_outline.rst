================================================================================
Fixed Outline
================================================================================

1. Outline and floorplan check
================================================================================

From run 13 on, both levels take the fixed outline of the specification's
Fixed outline section: the tile 41.418 x 211.68 um, and the top
479.088 x 226.53 um with a west region of 71.712 um and an east region of
32.400 um, in place of regions sized from their cells (485.568 um wide in
run 12). The tile's flow gave the same figures in its final report as run 9
(setup +48.0 ps, 67.7%). The floorplan check now holds routed utilization to the target
within 1.0 point and was seen to fail on two routed test layouts at 66.5% and
69.6%.

Run 13 routed the top with 3 router markers, all M6 spacing between the
vias of tile 7's east port wires and the end of a VSS strap 0.13 um from the
tile's edge:

::

    violation type: Metal Spacing
        srcs: net:_015392_ net:VSS
        bbox = (440.2880, 136.0960) - (440.2910, 136.1580) on Layer M6

The regions' M6 straps ran on through the two outer channels to the outer
tiles. Run 14 cuts them back to the regions' edges (156 straps), with the
vias on the parts cut off, and routed with no marker. Its cell area grew by
155 um2 over run 12, most of it in hold buffers on the port inputs
(section 3), and read 62.9%.

2. Scan enable in the shift mode
================================================================================

Both levels' shift modes held ``scan_en`` by case analysis, so its tree to
every scan flop and clock gate test enable was never timed. From run 13 the
shift SDCs leave it free, with the scan input budget, and both levels' timing
views carry its setup and hold arcs. The tile's whole run S11 passed with
39,933 timed endpoints against 32,046 in S4, and one exception fewer.

The top's run S12 then failed its crossings check in the shift mode, since
the reset inputs now reach their synchronizers there too:

::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_cfg_n
    (asynchronous) to u_cfg_reset.sync_first (clk_cfg), rst_core_n
    (asynchronous) to u_core_reset.sync_first (clk_core)

The configuration gives those resets a reset entry of their own for the shift
mode, and S13 passed its crossings check.

3. Port hold margin
================================================================================

S10 read +3.7 ps of hold at FF on scan_in[129] and 3.9 to 4.6 ps on the tiles'
scan inputs, since a port input has no minimum input delay and keeps only what
repair leaves. From run 13 the top's hold repair sees the scan and register
port inputs with 15 ps more margin than the other paths. S13 read 11.7 ps on
the worst scan input, and the worst hold at FF moved to vin_data[21] at
4.7 ps, so run 16 gives the video inputs the same margin.

4. Slivers in the north strip
================================================================================

S12's drc check failed on two markers of one rule, which no stock block
breaks:

::

    fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two
    opposite sides : 11nm' at (415.98, 217.69) in wmr, (416.03, 217.30) in wmr

The grid gives each short trunk row in the strip local M5 stripes. Where a row
ended within reach of an M5 strap pair, or lay beside a trunk row two rows
higher, the grid cut one of them to 24 nm, with a V5 cut on it. Run 14 had 15
such slivers, and run 12 had 12, which the windows that S8 and S10 sampled
had missed. Run 15 places each trunk row clear of the strap pairs and of rows
of other heights, and the grid stage removes any sliver left and fails its
connectivity check on a row left without supply (seen to fail once, on tile
5's second delay stage, before the rows moved). Run 15 had no sliver, and
S13's drc check passed.

5. Port-register skew
================================================================================

S13 failed only its clocks check:

::

    fail port_skew/func/SS/clk_core: 0.036184 ns (at most 0.03365),
    u_sched.request_wdata[31]$_DFF_P_/CLK at 0.3803, mean 0.3441; 1 of 181
    port registers over

The register is the head of top chain 133, fed straight from scan_in[133],
and sits behind the clock gate of the scheduler's write data, whose subtree
adds about 95 ps to its leaf. Every chain end is a port register, so run 16
moves the nearest segment whose end register has no clock gate to each end of
a chain.

Whole run S14 on run 16 and the tile's GDS of run 13 passed all 29 checks
that apply (SIGNOFF PASS): setup +22.5 ps at SS, hold +9.5 ps at FF, drop
1.822%, die 479.088 x 226.53 um (108,528 um2, 2.11 to 1) within the outline
goals, drc on 221 of 1,104 windows.

6. Figures
================================================================================

The figures before and after are given in the following table.

=============================  ================  ================  ============
Figure                         Before            After             Runs
=============================  ================  ================  ============
Top die                        485.568 x 226.53  479.088 x 226.53  12, 14
Top utilization                56.3%             62.0%             12, 16
Router markers (top)           3                 0                 13, 14
M5 slivers (top)               15                0                 14, 15
Timed endpoints (tile)         32,046            39,933            S4, S11
Hold at FF, scan inputs (top)  +3.7 ps           +11.7 ps          S10, S13
Port-register skew (top)       36.2 ps           within limit      S13, S14
Hold at FF (top)               +3.7 ps           +9.5 ps           S10, S14
Setup at SS (top)              +21.2 ps          +22.5 ps          S10, S14
=============================  ================  ================  ============

7. Make signoff and the release runs
================================================================================

``make signoff`` at revision 71af696 (S15 and S16) passed the tile, but the
top's run was stopped by hand during its drc and mutants checks, and the own
checks and hand-off steps did not run. ``make signoff`` at revision e813aed,
from an empty build folder, passed every step:

::

    === tile_build       done (101 s)
    === tile_signoff     done (721 s)
    === top_build        done (206 s)
    === top_signoff      done (1304 s)
    === floorplan_check ... latency_top   done (eleven own checks)
    === handoff          done (346 s)
    === handoff_check    done (171 s)
    signoff: every step passed

The flow rebuilt runs 13 and 16 unchanged, and the drawn README picture
from that build is the committed one, byte for byte. S17 and S18 gave the
figures of S11 and S14 (record 18 of 18 and 21 of 21). The hand-off check
read all eight figures of each level (setup and hold, both modes, SS and FF)
at 0.000 ps from the sign-off runs.

The release runs on the same build (``make release``) planted each listed
fault and ran every check:

::

    PASS  faults       5 of 5 items passed, 329 s
    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       9 of 9 items passed, 800 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wmr: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's faults were caught by the check that each one targets:

::

    tile_rows_blocked            'FAIL  utilization'
    tile_period_short            'stage slack: FAIL'
    tile_lag_valid_bypassed      'LATENCY FAIL wmr_tile'
    tile_gate_test_enable_open   'SCAN SHIFT FAIL wmr_tile'
    tile_handoff_clock_short     'handoff check wmr_tile: FAIL'

and the top's likewise:

::

    tile_cells_slvt              'wmr: SLVT share'
    sof_unqualified              'vout_sof unknown'
    sram_turned                  'FAIL  macro orientation'
    top_period_short             'stage slack: FAIL'
    top_lag_valid_bypassed       'LATENCY FAIL wmr:'
    tile3_clock_slow             'level skew SS: FAIL'
    tile_spef_cut                'drivers of loaded nets without full parasitics'
    top_chain_skip               'problems in the chain trace of wmr'
    top_handoff_clock_short      'handoff check wmr: FAIL'

``make signoff`` and ``make release`` were run again at the tag v1.0
(revision f93f918, which adds only records and documents to e813aed), from a
new clone and an empty build folder. Every step passed: the tile's run S21
(631 s) and the top's S22 (1,468 s) printed the same figures lines as S17 and
S18, the hand-off check again read 16 figures at 0.000 ps, and the release
runs S23 (faults 5 of 5) and S24 (faults 9 of 9) gave SIGNOFF PASS.
