# ============================================================================
# timing_view.tcl : Liberty view of a routed block at one corner
# ============================================================================

source flow/lib/setup.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.  The constraints are read without port
# drivers and with the functional mode's case analysis.
set corner           $::env(VIEW_CORNER)
set timing_corners   [list $corner]
set test_enables     {}
set timing_view      1
set clock_tree_built 1

load_stage $::env(VIEW_SOURCE)
extract_routed

file mkdir $level_dir/views
write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
