# ============================================================================
# route.tcl : detailed route with repair on extracted wires
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/query.tcl
source $flow_dir/clock_report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_top grt

# The trunk keeps its cells, sizes and wires: the strip's rows are exactly as
# wide as their buffers, and repair would otherwise buffer the trunk's long
# nets for slew, out of balance with the rest of the tree.
set_dont_touch [get_cells {clk_core_tile* clk_core_west_buffer clk_core_east_buffer clk_core_branch* scan_en_root scan_en_*_buffer}]
set_dont_touch [get_nets {clk_core clk_core_branch* clk_core_tile*}]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $level_dir/reports/route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
tighten_stages
tighten_port_hold
source $::env(ROUTED_REPAIR_HOOK)
relax_port_hold
relax_stages
set antenna_violations [check_antennas -report_file $level_dir/reports/route.antenna.txt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
save_stage route
detailed_route -check_only -output_drc $level_dir/reports/route.check.rpt
set route_violations [marker_count $level_dir/reports/route.check.rpt]

extract_routed
report_stage route [dict merge [report_clock_balance $level_dir/reports/route] \
  [list router_violations $route_violations antenna_violations $antenna_violations]]
