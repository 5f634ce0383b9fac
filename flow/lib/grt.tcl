# ============================================================================
# grt.tcl : global route stage, with repair on routed estimates
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_stage cts
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_port_buffers 1 -close_reachable 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $level_dir/reports/grt.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt_first

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/grt.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {[check_antennas -report_file $level_dir/reports/grt.antenna.txt] > 0} {
  if {$antenna_diode eq ""} {
    error "global route: antenna violations, and the kit has no diode cell to repair them"
  }
  repair_antennas $antenna_diode
  detailed_placement
  check_placement
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt
save_stage grt
