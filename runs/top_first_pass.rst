================================================================================
Top Level, First Routed Layouts
================================================================================

The first routed top (run 6, A) had a balanced clock trunk in the north strip
with ten leaves (the eight tile clock pins and the two regions), a delay chain
on each tile leaf tuned to the tile's insertion delay from its SS view,
register trees built behind the 240 clock gates first, and the SRAM clock
pins hung on the register leaves after the tree. It routed with 99 router
markers and reached -27.4 ps of setup and -30.4 ps of hold by the flow's
timer.

Its whole sign-off run (S2, about 71 minutes) passed 20 checks, among them
equiv, bench, coverage, mutants, gatesim, power, grid and corners, and failed
these items:

* electrical: 256 scan ports of the tiles had no buffer.
* slack: setup -22.7 ps at SS in mode func, on 122 endpoints in the
  flattener's segment setup, and hold -43 ps on the 128 paths from scan_in
  to the tiles' scan pins, in both modes at every corner.
* clocks: 74 of the 181 port registers lay more than 33.65 ps from the mean
  arrival at SS, and the clock edge reached 78 ps against 60 ps at TT on the
  registers beside the SRAMs.
* lvs, routing, drc: one short and M6 spacing markers where the top's M6
  straps met a tile's pins in one channel.
* ir: 4.50% on VDD and 5.57% on VSS against the top's 2.5%, worst at the
  SRAMs on the west edge. SRAM power is the specification's estimate.
* crossings: the shift-mode reset entry matched nothing.
* levels: the tile's own whole run had not passed on the same GDS.
* record: no row in runs/signoff.csv.

The second routed top (run 7, B) put a buffer on every tile scan port in rows
under the tiles, lined the top's M6 straps up with the tiles' own, gave each
SRAM clock pin its own buffer on its register leaf, and removed the unmatched
crossing entry. It routed with no markers and no wiring faults, at -23.2 ps
of setup and +1.0 ps of hold by the flow's timer, and 55.9% utilization.
Skew across tile and top registers read 127 ps at SS, against 120 ps: the
flattener's nested clock gates in the west region sit about 100 ps deeper
than the free-running registers. Allowing 18% growth instead of 24% read
60.1% utilization but left 22 M6 spacing markers in the west channel, so the
regions stay sized for 24%. No whole sign-off run has been made on run B.
