# ============================================================================
# final.tcl : fill, checks and netlist of the routed top level
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/route_gate.tcl
source $flow_dir/clock_report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
load_top route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $level_dir/final.v
detailed_route -check_only -output_drc $level_dir/reports/final.drc.rpt
set route_violations [marker_count $level_dir/reports/final.drc.rpt]
set wiring_faults [check_wiring]

extract_routed
report_stage final [dict merge [report_clock_balance $level_dir/reports/final] \
  [list router_violations $route_violations wiring_faults $wiring_faults]]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the extraction rules' values.  Each rail is fed at its bump
# points from the grid stage, as a 16 um pad each.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set stream [open $level_dir/power_sources.toml]
set sources [read $stream]
close $stream
set lists [dict create \
  VDD [string range $sources [string first "VDD =" $sources] [string first "VSS =" $sources]] \
  VSS [string range $sources [string first "VSS =" $sources] end]]
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set points [dict get $lists $net]
  set file $level_dir/reports/final.$net.vsrc
  set out [open $file w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $out "$x, $y, $bump_pad, $volts"
  }
  close $out
  analyze_power_grid -net $net -corner SS -vsrc $file \
    -voltage_file $level_dir/reports/final.$net.voltage.csv
}

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
# Router violations and wiring faults fail the stage once its reports and
# drop maps are written.
gate_routing final [list router_violations $route_violations wiring_faults $wiring_faults]
