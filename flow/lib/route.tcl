# ============================================================================
# route.tcl : detailed route stage
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_stage grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $level_dir/reports/route.drc.rpt -verbose 1


# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
source $::env(ROUTED_REPAIR_HOOK)
set antenna_violations [check_antennas -report_file $level_dir/reports/route.antenna.txt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
save_stage route
detailed_route -check_only -output_drc $level_dir/reports/route.check.rpt
set route_violations [marker_count $level_dir/reports/route.check.rpt]

extract_routed
report_stage route [list router_violations $route_violations antenna_violations $antenna_violations]
