# ============================================================================
# place.tcl : placement stage, with scan stitch and timing repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/pins.tcl
source flow/lib/report.tcl
source flow/lib/fanout_tree.tcl

load_stage floorplan
set_max_fanout $max_fanout [current_design]

# Every port keeps a buffer of its own, which sign-off asks for, and setup
# repair goes on to the ends within reach where the worst one stays missed.
set_opt_config -keep_port_buffers 1 -close_reachable 1

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports
foreach port $fanout_trees {
  build_fanout_tree $port $fanout_leaf_cell $fanout_branch_cell $fanout_limit
}
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
report_stage global_place
write_db $level_dir/place_global.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
write_db  $level_dir/place.odb
write_def $level_dir/place.def
write_verilog $level_dir/place.v
