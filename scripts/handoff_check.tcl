# ============================================================================
# handoff_check.tcl : worst slack of one level from its hand-off views
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set design $::env(HANDOFF_DESIGN)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_FIGURES)

file delete -force $result

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Only the hand-off folder, the kit's cell views and the macros' Liberty are
# read.
set inputs [dict create netlist $::env(HANDOFF_NETLIST) spef $::env(HANDOFF_SPEF) \
  constraints $::env(HANDOFF_SDC)]
set macro_libs $::env(HANDOFF_MACRO_LIBS)
foreach path [concat [dict values $inputs] $macro_libs] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff check: $path is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
  read_liberty $lib
}
read_verilog [dict get $inputs netlist]
link_design $design

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The hand-off SDC is complete: clocks propagated, port budgets against
# named reference registers, drivers and loads.  It is read ahead of the
# parasitics, because the timer keeps a net's reduced model from before a
# later set_load.
read_sdc [dict get $inputs constraints]

read_spef [dict get $inputs spef]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "handoff check: unparsed annotation report"
}
set loaded 0
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    incr loaded
    continue
  }

  # An output pin that the netlist leaves unconnected has no net.
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {{} NULL}} {
    incr floating
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  if {[llength $loads]} {
    incr loaded
  } else {
    incr floating
  }
}
if {$loaded + $floating != $unannotated_count} {
  error "handoff check: $unannotated_count unannotated drivers reported, [expr {$loaded + $floating}] read"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack over every path group, in ns as the sign-off report gives it.
set setup [worst_slack -max]
set hold  [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "handoff check: no constrained path ($value)"
  }
}
set to_ns [expr {[sta::unit_scale time] * 1e9}]

set out [open $result w]
puts $out "level $level"
puts $out "design $design"
puts $out "mode $mode"
puts $out "corner $corner"
dict for {name path} $inputs {
  puts $out "$name $path"
}
puts $out "unannotated_loaded $loaded"
puts $out "unannotated_floating $floating"
puts $out "partially_annotated $partial_count"
puts $out [format "setup_slack_%s_%s_ns %.6f" $mode $corner [expr {$setup * $to_ns}]]
puts $out [format "hold_slack_%s_%s_ns %.6f" $mode $corner [expr {$hold * $to_ns}]]
close $out

report_checks -path_delay max -digits 2 -format end
report_checks -path_delay min -digits 2 -format end
puts [exec cat $result]
