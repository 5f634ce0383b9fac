# ============================================================================
# clock_ports.tcl : port registers brought nearer the mean clock arrival
# ============================================================================

# Run after the route stage of the grade's top, on its database.  The port
# budgets count from the mean arrival of clk_core, and a register at a port
# may lie at most 5% of the period (31.25 ps) from it.  The first routed top
# at 625 ps clocked six scan-chain heads of the scheduler's SRAM read
# registers up to 33.1 ps late.  Each leaf buffer that clocks a port
# register later than the target takes the SLVT flavour of its own
# footprint, which keeps every wire.  A register that still lies beyond the
# target, or a setup or hold miss after the swaps, stops the step.

source flow/lib/setup.tcl
source $flow_dir/clock_report.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
read_kit_libs
read_macro_libs
read_db $level_dir/route.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed

set port_skew_target 27.0
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Flip-flops that a data input reaches or that reach an output, by their
# clock pins; clock gates, SRAMs and tiles have no CLK pin or are left out,
# and registers on clk_cfg have no clk_core arrival
proc port_register_clocks {} {
  set pins {}
  set starts [get_fanout -from [get_ports {vin_* cfg_* scan_in*}] -endpoints_only -flat]
  set ends   [get_fanin -to [all_outputs] -startpoints_only -flat]
  foreach pin [concat $starts $ends] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $pins
}

proc late_ports {pins mean target} {
  set late {}
  foreach pin $pins {
    if {[catch {pin_arrival $pin SS} arrival]} continue
    set offset [expr {$arrival - $mean}]
    if {$offset > $target} {
      lappend late [list [get_full_name $pin] $offset]
    }
  }
  return $late
}

set mean  [mean_clock_arrival clk_core SS]
set ports [port_register_clocks]
set late  [late_ports $ports $mean $port_skew_target]
puts [format "clock ports: %d port registers, mean arrival %.1f ps at SS, %d later than %.1f ps" \
  [llength $ports] $mean [llength $late] $port_skew_target]

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
set swapped {}
foreach entry $late {
  lassign $entry name offset
  set iterm [$block findITerm $name]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} continue
  if {[dict exists $swapped [$driver getName]]} continue
  replace_cell [$driver getName] $faster
  dict set swapped [$driver getName] $faster
  puts [format "clock ports: %s at %+.1f ps, leaf %s %s to %s" $name $offset [$driver getName] $master $faster]
}
extract_routed

set mean  [mean_clock_arrival clk_core SS]
set still [late_ports $ports $mean $port_skew_target]
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "clock ports: %d leaf buffers swapped, %d port registers later than %.1f ps, setup %.1f ps, hold %.1f ps" \
  [dict size $swapped] [llength $still] $port_skew_target $setup $hold]
if {[llength $still]} {
  error "clock ports: still late: [lrange $still 0 4]"
}
if {$setup < 0 || $hold < 0} {
  error "clock ports: the swaps left setup at $setup ps and hold at $hold ps"
}
save_stage route
