================================================================================
Tile Sign-off, First Whole Run
================================================================================

The first whole sign-off run of ``wmr_tile`` (run S1, on the routed tile of
run 3) gave SIGNOFF FAIL. Every timing, layout and deck check passed, among
them slack (+20.7 ps setup at SS, +9.8 ps hold at FF), clocks, electrical,
routing, drc, lvs, equiv, rtl, crossings and ir. Three checks failed.

* gatesim: every run on both netlists stopped at an assertion in the
  falloff lane, which checked that a curve write never meets a read. Gate
  runs start from random or all-ones states, and the assertion fired before
  reset had acted. The check moved into the falloff unit testbench, which
  reaches inside the lane, counts collisions only after reset, and was seen
  to fail with the write delay one stage short.
* mutants: 24 of 30 caught (80%, at least 85% asked) and 18 of 20 in
  control logic. Six of the survivors sit in the evaluator's square adder
  tree and two in the tile's control. They are answered by better tests.
* record: runs/signoff.csv had no row for the tile yet.

Figures from the run: coverage 100% of lines and branches, power 8.715 mW
on the workload at TT, static drop 0.498% on VDD and 0.347% on VSS against the
tile's 0.5% share, skew 19.6 ps, insertion delay 186.8 ps at SS and 124.8 ps
at FF, utilization 66.8%. The tile holds no SRAM, so its power and drop rest
on no SRAM estimate.
