# ============================================================================
# eco_probe.tcl : repair probes on the top ECO's routed result
# ============================================================================

# Each probe repairs setup on a copy of the ECO's result and is taken back;
# the worst and total setup slack after each go to PROBE_OUT.  Nothing is
# saved.

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/timing_eco.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
read_kit_libs
read_macro_libs
read_db $::env(PROBE_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_SETTINGS_HOOK)
hold_clock_tree
remove_fillers
extract_routed

set probe_out [open $::env(PROBE_OUT) w]
proc note {label} {
  set line [format "%-44s setup WNS %7.1f ps  TNS %9.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max]]
  puts $::probe_out $line
  puts $line
}

# Failing paths by register, with logic, wire and skew shares
report_failing_paths -format tsv -slack_max 0 -file $level_dir/reports/probe.failing.tsv
note "start, extracted wires"

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
# 1. repair as the ECO ran it, without cell moves
begin_trial
repair_timing -setup -setup_margin 0 -skip_cell_moves
note "1 sizing, no moves"
end_trial -undo

# 2. high effort, logic written anew from nearby nets, a higher price
begin_trial
set_effort high
set_opt_config -keep_cones 0 -area_per_period 30
repair_timing -setup -setup_margin 0 -skip_cell_moves
note "2 high effort, cones open, no moves"
end_trial -undo

# 3. as 2, with cell moves
begin_trial
set_effort high
set_opt_config -keep_cones 0 -area_per_period 30
repair_timing -setup -setup_margin 0
note "3 high effort, cones open, moves"
end_trial -undo

# 4. as 3, with cones of logic rebuilt
begin_trial
set_effort high
set_opt_config -keep_cones 0 -area_per_period 30
repair_timing -setup -setup_margin 0 -remap
note "4 high effort, rebuilt cones, moves"
end_trial -undo

# 5. every kind of move named
begin_trial
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin 0 -sequence {size buffer unbuffer swap remap clone}
note "5 all moves named"
end_trial -undo

# 6. as 3 on global-route estimates, where repair treats the wires as open
begin_trial
estimate_parasitics -global_routing
note "6 global-route estimates, before repair"
set_effort high
set_opt_config -keep_cones 0 -area_per_period 30
repair_timing -setup -setup_margin 0
note "6 high effort on global-route estimates"
end_trial -undo

close $probe_out
