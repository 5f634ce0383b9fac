# ============================================================================
# views.tcl : abstract, netlist and timing view of the routed top
# ============================================================================

source flow/lib/setup.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.  The constraints are read without port
# drivers, in the functional mode.  VIEW_CORNER empty writes the abstract and
# the netlist.
set corner           $::env(VIEW_CORNER)
set view_enables     $test_enables
set test_enables     {}
set timing_view      1
set clock_tree_built 1
if {$corner ne ""} {
  set timing_corners [list $corner]
}
load_top final
file mkdir $level_dir/views

# The test enables are left free, so that the view holds their setup and hold
# arcs for the shift mode.
foreach port $view_enables {
  unset_case_analysis [get_ports $port]
}

if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $level_dir/views/$level.v
} else {
  extract_routed
  write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
}
