# ============================================================================
# grt.tcl : global route with repair on routed estimates
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/query.tcl
source $flow_dir/clock_report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_top cts
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_port_buffers 1 -close_reachable 1 {*}$level_opt_config

# The trunk keeps its cells, sizes and wires: the strip's rows are exactly as
# wide as their buffers, and repair would otherwise buffer the trunk's long
# nets for slew, out of balance with the rest of the tree.
set_dont_touch [get_cells {clk_core_tile* clk_core_west_buffer clk_core_east_buffer clk_core_branch* scan_en_root scan_en_*_buffer}]
set_dont_touch [get_nets {clk_core clk_core_branch* clk_core_tile*}]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router stops on overflow, so detailed routing starts only from a
# global route without it.
global_route -congestion_report_file $level_dir/reports/grt.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt_first [report_clock_balance $level_dir/reports/grt_first]

global_route -start_incremental
repair_design
tighten_stages
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
relax_stages
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin
relax_port_hold
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/grt.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {[check_antennas -report_file $level_dir/reports/grt.antenna.txt] > 0} {
  repair_antennas
  detailed_placement
  check_placement
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt [report_clock_balance $level_dir/reports/grt]
save_stage grt
