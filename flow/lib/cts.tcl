# ============================================================================
# cts.tcl : clock tree stage, with setup and hold repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl

set timing_corners $closing_corners
load_stage place
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_port_buffers 1 -close_reachable 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
source $flow_dir/clock.tcl

# The port budgets count from the tree's mean arrival, so the constraints
# are read again once the tree stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
save_stage cts
