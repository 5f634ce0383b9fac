# ============================================================================
# eco.tcl : 1.6 GHz timing ECO of the routed tile
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/timing_eco.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
read_kit_libs
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set sdc_setup_uncertainty 20
set groups_report $level_dir/reports/eco.groups.txt
file delete $groups_report

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
# The stage bar is judged flat.  In the first run at 625 ps the chain's s10
# read 5.3 ps lower flat than in the tile alone, and every other group the
# same (runs/grade_first_run.rst).  Each group aims at 35 ps plus its gap,
# and 5 ps more for the extraction after rerouting.
set stage_targets {
  u_ctrl 10 46
}
set default_target 40

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
set start_cells [record_start]
source $::env(ECO_SETTINGS_HOOK)
hold_clock_tree
remove_fillers
extract_routed

set groups [target_pins $stage_targets $default_target]
set_stage_targets $groups
report_groups start $groups $groups_report

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Faster flavours of the same footprint, so that no cell moves and no wire
# changes
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin 0
report_groups vt_swap $groups $groups_report

# Repair's own swaps end once the worst end gains no more, and the routed
# repair then made the rest along with sizing, routing every net of each
# swapped cell again.  Ends still below their targets take SLVT along their
# worst paths here instead.
swap_late_paths $layout_dont_use
extract_routed
report_groups path_swap $groups $groups_report
save_stage eco_vt

# ----------------------------------------------------------------------------
# Sizing, buffering and hold
# ----------------------------------------------------------------------------
# What the swaps left is repaired on extracted wires, with routing of the
# changed nets, and hold at FF last.  The scan enable stays free, so shift
# paths get hold repair too.
set setup_margin 0

# Sign-off's extraction reads hold at FF up to 2.1 ps below the flow's own
# on scan links behind SLVT launch flops, so hold aims 2.5 ps higher here.
set hold_margin 12.5
source $::env(ECO_REPAIR_HOOK)
report_groups routed $groups $groups_report

source $::env(FINISH_ROUTE_HOOK)

clear_stage_targets $groups
save_stage route

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
lassign [eco_figures $level_dir/reports/eco.figures.txt] moved removed
write_frozen $level_dir/$::env(ECO_NAME).frozen.toml $::env(ECO_START_DEF) $moved $removed

# Boundary hold: the minimum delays of the chain ports at FF, from which
# the port budgets are derived again
report_checks -path_delay min -corner FF -to [get_ports {east_*}] -group_path_count 5 \
  -digits 1 > $level_dir/reports/eco.east_min.txt
report_checks -path_delay min -corner FF -from [get_ports {west_*}] -group_path_count 5 \
  -digits 1 > $level_dir/reports/eco.west_min.txt
report_stage eco
puts [exec cat $groups_report]
