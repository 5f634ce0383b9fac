# ============================================================================
# routed_repair.tcl : timing repair on the routed database
# ============================================================================

# Sourced by the route stage after detailed routing, with setup_margin,
# hold_margin, platform and level_dir set.  The router extracts the wires,
# repairs setup and hold on them and routes the changed nets again.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $level_dir/reports/route.drc.rpt]
