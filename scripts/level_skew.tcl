# ============================================================================
# level_skew.tcl : clock arrival at tile and top registers
# ============================================================================

set clock_name $::env(SKEW_CLOCK)
set limit      $::env(SKEW_LIMIT_PS)

source scripts/flat_design.tcl

set report     $out_dir/level_skew_$corner.txt
set listing    $out_dir/level_skew_${corner}_registers.txt

# The limit is judged at the slow corner.  The fast corner is reported only.
set judged [expr {$corner eq "SS"}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A register's arrival is midway between its early and late arrival of the
# rising edge, both derated, as in the flow's clock reports.  Memories and
# other macros are listed apart, and clock gates and registers that drive a
# clock (dividers) are no sinks of the tree.
set registers {}
set macros {}
set gates 0
set missing {}
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_property $pin instance]
  set master [get_lib_cells -of_objects $cell]
  set drives_clock [get_property $master is_clock_gate]
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    incr gates
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    lappend missing $name
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  if {[get_property $master is_memory] || [get_property $master is_macro]} {
    dict set macros $name $arrival
  } else {
    dict set registers $name $arrival
  }
}
if {[dict size $registers] < 2} {
  error "level skew: [dict size $registers] registers of $clock_name found"
}

# Region of a register: its level and the first unit (u_) above it
proc region_of {name} {
  set level [level_of $name]
  set local [expr {$level eq $::top ? $name : [string range $name [string length $level/] end]}]
  set path [lrange [split [regsub -all {\[\d+\]} [lindex [split $local /] 0] ""] .] 0 end-1]
  set unit [lsearch -inline -glob $path u_*]
  list $level [expr {$unit eq "" ? "(level)" : $unit}]
}

proc summary {arrivals} {
  set times [dict values $arrivals]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high
}

set by_level {}
set by_region {}
dict for {name arrival} $registers {
  lassign [region_of $name] level unit
  dict set by_level $level $name $arrival
  dict set by_region [list $level $unit] $name $arrival
}

set ordered  [lsort -real -index 1 [lmap {name arrival} $registers { list $name $arrival }]]
set earliest [lrange $ordered 0 9]
set latest   [lreverse [lrange $ordered end-9 end]]
lassign [summary $registers] count mean low high
set skew [expr {$high - $low}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
report_header $out "clock skew of $clock_name across tile and top registers at $corner, limit $limit ps\
  [expr {$judged ? {judged} : {reported only}}]"
puts $out [format "registers: %d, of them %d in the top; %d macro clock pins listed apart; %d clock gates left out" \
  $count [llength [dict get $by_level $top]] [dict size $macros] $gates]
puts $out "arrival: midway between the early and late arrival of the rising edge, derates included"
puts $out ""

puts $out "Arrival by level (ps)"
puts $out [format "%-10s %9s %8s %9s %8s %8s" level registers mean earliest latest spread]
foreach level [lsort -dictionary [dict keys $by_level]] {
  lassign [summary [dict get $by_level $level]] n level_mean level_low level_high
  puts $out [format "%-10s %9d %8.1f %9.1f %8.1f %8.1f" $level $n $level_mean $level_low $level_high \
    [expr {$level_high - $level_low}]]
}
puts $out ""

puts $out "Arrival by region (ps)"
puts $out [format "%-10s %-14s %9s %8s %9s %8s %8s" level unit registers mean earliest latest spread]
foreach key [lsort -dictionary [dict keys $by_region]] {
  lassign [summary [dict get $by_region $key]] n region_mean region_low region_high
  puts $out [format "%-10s %-14s %9d %8.1f %9.1f %8.1f %8.1f" {*}$key $n $region_mean $region_low \
    $region_high [expr {$region_high - $region_low}]]
}
puts $out ""

puts $out "Earliest registers (ps)"
foreach pair $earliest {
  puts $out [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
}
puts $out "Latest registers (ps)"
foreach pair $latest {
  puts $out [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
}
puts $out ""

puts $out "Macro clock pins, not in the skew (ps, offset from the registers' mean)"
foreach {name arrival} [lsort -stride 2 -dictionary $macros] {
  puts $out [format "  %8.1f %+7.1f  %s" $arrival [expr {$arrival - $mean}] $name]
}
puts $out ""

set failures {}
foreach name [lrange $missing 0 9] {
  puts $out "no arrival: $name"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] register clock pins without an arrival"
}
set earliest_name [lindex $earliest 0 0]
set latest_name   [lindex $latest 0 0]
set verdict "reported"
if {$judged} {
  set verdict [expr {$skew > $limit ? "FAIL" : "pass"}]
  if {$skew > $limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $limit]
  }
}
puts $out [format "skew %s: %s (%.1f ps from %.1f at %s to %.1f at %s)" $corner $verdict $skew \
  $low $earliest_name $high $latest_name]
if {[llength $failures]} {
  puts $out "level skew $corner: FAIL ([join $failures {; }])"
} else {
  puts $out "level skew $corner: pass"
}
close $out

set stream [open $listing w]
foreach pair $ordered {
  puts $stream [format "%8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
}
close $stream

puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
