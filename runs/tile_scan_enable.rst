================================================================================
Scan Enable Paths in the Tile Flow
================================================================================

The tile flow was brought up on a small stand-in netlist. After placement the
worst setup slack was -70.7 ps, and every one of the worst endpoints was the
test enable of a clock gate, timed from scan_en at the 673 ps period. The flow
leaves scan_en free so that shift paths receive hold repair, and so it timed
the scan enable against the functional clock.

The flow now leaves scan_en paths untimed for setup in its own runs. Sign-off
holds scan_en at 0 in mode func and at 1 in mode shift by case analysis, so
those paths are judged there at the shift period. The same stand-in then
placed at +15.6 ps.
