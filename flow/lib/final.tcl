# ============================================================================
# final.tcl : fill, checks and hand-off netlist of the routed block
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_gate.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage final
set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $level_dir/final.v
detailed_route -check_only -output_drc $level_dir/reports/final.drc.rpt
set route_violations [marker_count $level_dir/reports/final.drc.rpt]
set wiring_faults [check_wiring]

extract_routed
report_stage final [list router_violations $route_violations wiring_faults $wiring_faults]

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
gate_routing final [list router_violations $route_violations wiring_faults $wiring_faults]
