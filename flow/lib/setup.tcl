# ============================================================================
# setup.tcl : session setup shared by every layout stage
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir  $::env(FLOW_DIR)
set platform  $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# Defaults, which the level's setup.tcl may change
set timing_corners   {SS}
set closing_corners  {SS}
set test_enables     {}
set signal_layers    M2-M6
set clock_layers     M2-M6
set place_density    0.60
set fanout_trees     {}
set clock_wire_layer {}
set setup_margin     0
set hold_margin      0
set route_adjustments {}
set antenna_diode    {}
set fill_cells       {}
set layout_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL*}

source $flow_dir/setup.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# With several corners each library is read for its own corner, so that
# repair sees setup at the slow corner and hold at the fast one together.
proc read_kit_libs {} {
  if {[llength $::timing_corners] > 1} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
      foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    return
  }
  foreach lib $::env(LIBS_[lindex $::timing_corners 0]) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Test enables are left free in the flow, so that the shift paths get hold
# repair.  Their own paths are false here, because the functional SDC would
# hold them to the 673 ps cycle, while they switch only between shift and
# capture at the 10 ns test clock.  The shift mode of sign-off times them
# there at SS and FF.  Repair still buffers them for slew and fanout.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  foreach port $::test_enables {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
  source $::platform/setRC.tcl
  if {$::clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::layout_dont_use
}

# Stages behind the clock tree set clock_tree_built before they load, so
# that the SDC's port budgets count from the tree's mean arrival.
proc load_stage {stage} {
  read_kit_libs
  read_db $::level_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db  $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
