# ============================================================================
# eco.tcl : 1.6 GHz timing ECO of the routed release 1.1 top
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/clock_report.tcl
source flow/lib/timing_eco.tcl
source flow/lib/open_ring.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
read_kit_libs
read_macro_libs
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set groups_report $level_dir/reports/eco.groups.txt
file delete $groups_report

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
# The falloff and video stages aim at 35 ps plus 5 ps for the extraction
# after rerouting, as in the tile.  The flattener, the scheduler and the
# register port carry no stage bar, and the flat check read them 6 ps below
# sign-off in the first run at 625 ps (runs/grade_first_run.rst), so they
# aim at 10 ps.
set stage_targets {
  u_falloff*  ?*  40
  u_video_in  ?*  40
  u_video_out ?*  40
}
set default_target 10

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
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin 0
report_groups vt_swap $groups $groups_report
save_stage eco_vt

# ----------------------------------------------------------------------------
# Wire ring
# ----------------------------------------------------------------------------
# Release 1.1's route left rings of wire on three scan enable nets, which
# lose their wires and are routed afresh.
set ring_nets {
  scan_en_west_tree_0_237_net
  scan_en_west_tree_0_248_net
  scan_en_east_tree_0_224_net
}
global_route -start_incremental
open_rings $ring_nets
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_rings.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Sizing, buffering and hold
# ----------------------------------------------------------------------------
# The port inputs carry the top's own hold margin during repair.
set setup_margin 0
tighten_port_hold
source $::env(ECO_REPAIR_HOOK)
relax_port_hold
report_groups routed $groups $groups_report
source $::env(FINISH_ROUTE_HOOK)

clear_stage_targets $groups
save_stage route

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
lassign [eco_figures $level_dir/reports/eco.figures.txt] moved removed
write_frozen $level_dir/$::env(ECO_NAME).frozen.toml $::env(ECO_START_DEF) $moved $removed
report_stage eco
puts [exec cat $groups_report]
