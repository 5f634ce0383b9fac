# ============================================================================
# floorplan.tcl : evaluator tile outline, taps, grid and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Even row count, so that the top and bottom rails are of one net each
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, synthesized utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# West and east chain pins
# ----------------------------------------------------------------------------
# Each west port and its east twin stand at one height, so that the channel
# between two tiles is crossed by straight wires.  Pins alternate between M4
# and M6 in port order, spread over the core height, and keep off the M6
# supply straps.
set west_ports [ports_in_order west_*]
set pin_count  [llength $west_ports]
set pin_low    [expr {$core_margin + 0.5}]
set pin_step   [expr {($core_height - 1.0) / $pin_count}]

foreach layer $chain_pin_layers {
  set spans($layer) [supply_spans $layer 0.2]
}

set index 0
foreach west $west_ports {
  set east  [regsub {^west_} $west east_]
  set layer [lindex $chain_pin_layers [expr {$index % [llength $chain_pin_layers]}]]
  set y [free_track $layer [expr {$pin_low + ($index + 0.5) * $pin_step}] $spans($layer)]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Clock and scan enable pins
# ----------------------------------------------------------------------------
set strap_spans [supply_spans $edge_pin_layer 0.2]
set middle [expr {$die_width / 2}]

place_pin -pin_name clk_core -layer $edge_pin_layer -force_to_die_boundary \
  -location [list [free_track $edge_pin_layer $middle $strap_spans] $die_height]
place_pin -pin_name scan_en -layer $edge_pin_layer -force_to_die_boundary \
  -location [list [free_track $edge_pin_layer [expr {$middle + 2.0}] $strap_spans] $die_height]

# ----------------------------------------------------------------------------
# Scan chain pins
# ----------------------------------------------------------------------------
# Chain c runs north up the west half of column c and back down its east
# half, so its input sits below the first quarter of the column and its
# output below the third.
set chain_count  [llength [ports_in_order scan_in*]]
set column_width [expr {$core_width / $chain_count}]

for {set c 0} {$c < $chain_count} {incr c} {
  set column_left [expr {$core_margin + $c * $column_width}]
  set x_in  [free_track $edge_pin_layer [expr {$column_left + 0.25 * $column_width}] $strap_spans]
  set x_out [free_track $edge_pin_layer [expr {$column_left + 0.75 * $column_width}] $strap_spans]
  place_pin -pin_name "scan_in\[$c\]"  -layer $edge_pin_layer -location [list $x_in 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$c\]" -layer $edge_pin_layer -location [list $x_out 0] -force_to_die_boundary
}
