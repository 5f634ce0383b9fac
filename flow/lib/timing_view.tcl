# ============================================================================
# timing_view.tcl : Liberty view of a routed block at one corner
# ============================================================================

source flow/lib/setup.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.  The constraints are read without port
# drivers, in the functional mode.
set corner           $::env(VIEW_CORNER)
set timing_corners   [list $corner]
set view_enables     $test_enables
set test_enables     {}
set timing_view      1
set clock_tree_built 1

load_stage $::env(VIEW_SOURCE)

# The test enables are left free, so that the view holds their setup and hold
# arcs for the top's shift mode.
foreach port $view_enables {
  unset_case_analysis [get_ports $port]
}
extract_routed

file mkdir $level_dir/views
write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
