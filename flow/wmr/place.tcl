# ============================================================================
# place.tcl : global placement, scan stitch, repair and detailed placement
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/query.tcl

# Kit views first, since the first Liberty read sets the time unit and the
# SRAMs' views are in ns.
read_kit_libs
read_macro_libs
read_db $level_dir/grid.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------
# Macros, tiles and trunk buffers keep the places that the floorplan gave.
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable.tcl
write_db $level_dir/place_global.odb

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -skip_io
estimate_parasitics -placement
if {[llength $level_opt_config]} {
  set_opt_config {*}$level_opt_config
}
repair_design
detailed_placement
report_stage global_place

# ----------------------------------------------------------------------------
# Timing repair at the slow corner
# ----------------------------------------------------------------------------
# A second round repairs what legalization moved.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place

# Utilization as the floorplan measures it: cell area over the rows left for
# cells below the strip, so that channels, SRAM halos and the strip count as
# neither.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_floor [[[lindex [tile_chain $block] 0] getBBox] yMax]
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_floor} continue
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set figure [open $level_dir/reports/place.utilization.txt w]
puts $figure [format "%-22s %.1f" cell_area_um2 [expr {$cell_area / $dbu / $dbu}]]
puts $figure [format "%-22s %.1f" row_area_um2 [expr {$row_area / $dbu / $dbu}]]
puts $figure [format "%-22s %.1f" region_utilization_pct [expr {100 * $cell_area / $row_area}]]
close $figure
puts [exec cat $level_dir/reports/place.utilization.txt]

write_db  $level_dir/place.odb
write_def $level_dir/place.def
write_verilog $level_dir/place.v
