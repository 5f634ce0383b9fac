# ============================================================================
# eco_repair.tcl : timing repair of a speed-grade ECO
# ============================================================================

# Sourced by a speed-grade ECO after its threshold swaps, with setup_margin,
# hold_margin, platform and level_dir set.  Repair moves no placed cell for
# shorter wires, so that only resized cells and their neighbours move, and
# routes the changed nets again after each round.  Hold repair pads only the
# ends that miss the margin: padding every narrow end took 407 buffers and
# 0.6% of the tile's area at a hold slack already above the margin.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args [list -skip_cell_moves] -hold_args [list -hold_missed_only] \
  -route_args [list -output_drc $level_dir/reports/eco_route.drc.rpt]
