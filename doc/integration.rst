================================================================================
Malindi-WMR Integration Notes
================================================================================

1. Hand-off views
================================================================================

The block is delivered as a hard macro ``wmr`` with the views listed in the
following table. Each level's views are written from its own routed database,
the Liberty views in one session a corner.

===============================  ==========================  =====================
View                             File                        Target
===============================  ==========================  =====================
GDS, top with tiles and SRAMs    build/wmr/final.gds         make top-gds
GDS, tile                        build/wmr_tile/final.gds    make tile-gds
LEF, netlist, Liberty SS/TT/FF   build/wmr/views/            make top-views
LEF, netlist, Liberty SS/TT/FF   build/wmr_tile/views/       make tile-views
SDC by mode (func, shift)        flow/wmr/, flow/wmr_tile/   committed
===============================  ==========================  =====================

The make targets do not yet write SPEF files. The sign-off run extracts
parasitics of each level into its own folder (parasitics/CORNER.spef).

The RTL (rtl/) and the reference model (model/) are part of the hand-off.

2. Clocks and resets
================================================================================

clk_core runs at 1.485 GHz and clk_cfg at 200 MHz, from unrelated sources.
Both resets are asynchronous and active low, and both clocks must run while
either is asserted. rst_core_n is held for at least 32 cycles of clk_core and
rst_cfg_n for at least 4 cycles of clk_cfg. After rst_core_n is released the
block draws nothing until software has written the points, homographies,
curves and enables of a window and committed them.

3. Programming sequence
================================================================================

A window is brought up in the following order:

1. Write FRAME_LINES and the REACH of the window.
2. Write all 256 entries of the window's curve (CURVE). Curves are not reset.
3. Write the 24 control points (POINT_X, then POINT_Y, for each point).
4. Write the nine coefficients of the homography (HOMOGRAPHY).
5. Set the window's bit in CONTROL.
6. Write COMMIT with POINTS and HOMOGRAPHY set.

The table made by the commit's pass is taken at the next frame boundary after
the pass ends, and is drawn from line 0 of the following frame. A tracker that
updates only the homographies each frame writes them and commits HOMOGRAPHY
alone, once a frame, no later than the pass length before the frame boundary.
Point edits by software are committed with POINTS once the whole set is
written. While STATUS.COMMIT_PENDING is 1, writes to window settings are
rejected, so software polls it before starting the next set.

4. Floorplan and pins
================================================================================

The block is a rectangle about 2:1, long west to east. Video enters on the
west edge and leaves on the east edge at the height of the tile chain. The
register port, clk_cfg and both resets are on the north edge above the west
region, clk_core and scan_en at the centre of the north edge, and the scan
ports on the south edge below their tiles. The block routes signals up to M7
and uses M8 and M9 for its power mesh. The supply is taken from the chip's
bumps on a 50 um grid for each rail, VDD and VSS offset by 25 um.

5. Test
================================================================================

The block has full scan with K = ``SCAN_CHAINS`` chains of at most 500
flops, each inside one tile or in the top, and never mixing clocks. In
shift mode scan_en is 1 and both clocks run at 10 ns. ASAP7's scan flops
have only an inverted output, so each chain inverts once per flop, and the
pattern seen at scan_out follows the chain length.
