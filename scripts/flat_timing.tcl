# ============================================================================
# flat_timing.tcl : setup, hold and stage slack across both levels
# ============================================================================

set margin      $::env(STAGE_MARGIN_PS)
set path_count  $::env(FLAT_PATH_COUNT)

source scripts/flat_design.tcl
source scripts/stage_names.tcl

set report      $out_dir/flat_timing_$corner.txt
set path_report $out_dir/flat_timing_${corner}_paths.txt

# Setup is judged at the slow corner, hold at both, as the timing budgets
# ask.  Setup at the fast corner is reported only.
set judged [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set sides  {setup max hold min}

# Time in the report, in ps, or "none" where no path is constrained
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Endpoints by level
# ----------------------------------------------------------------------------
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set levels {}
foreach pin $endpoints {
  set name  [get_full_name $pin]
  set level [level_of $name]
  foreach {side delay} $sides {
    set slack [get_property $pin slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    foreach key [list $level all] {
      if {![dict exists $levels $side $key]} {
        dict set levels $side $key [dict create count 0 worst 1e30 tns 0.0 failing 0 endpoint ""]
      }
      set entry [dict get $levels $side $key]
      dict incr entry count
      if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry endpoint $name
      }
      if {$slack < 0} {
        dict set entry tns [expr {[dict get $entry tns] + $slack}]
        dict incr entry failing
      }
      dict set levels $side $key $entry
    }
  }
}
foreach {side delay} $sides {
  if {![dict exists $levels $side all]} {
    error "flat timing: no constrained $side endpoint"
  }
}

# ----------------------------------------------------------------------------
# Paths across the tile boundaries
# ----------------------------------------------------------------------------
# The pins of every tile copy but its clock, in two groups: the chain ports
# (west_ and east_) and the scan ports, which functional mode leaves idle
# but still times.  Each group's worst path to every endpoint is kept.
set boundary {chain {} scan {}}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[llength [get_property $pin clocks]]} continue
    set group [expr {[string match $tile/scan_* [get_full_name $pin]] ? "scan" : "chain"}]
    dict lappend boundary $group $pin
  }
}
set crossing {}
set crossing_count {}
set crossing_ends {}
foreach {side delay} $sides {
  dict for {group pins} $boundary {
    if {![llength $pins]} continue
    set paths [find_timing_paths -through $pins -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set from  [get_full_name [get_property $path startpoint]]
      set to    [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set key [list $group "[level_of $from] -> [level_of $to]"]
      dict incr crossing_count "$side $key"
      if {![dict exists $crossing $side $key] || $slack < [lindex [dict get $crossing $side $key] 0]} {
        dict set crossing $side $key [list $slack $from $to]
      }
      if {$side eq "setup" && $group eq "chain"} {
        dict set crossing_ends $to 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pipeline stages
# ----------------------------------------------------------------------------
# A stage register is named sN_ in its unit, as in each level's own stage
# slack check, and every other register of the tiles and of the top's
# falloff (FLAT_TOP_UNITS) takes its stage from the rules of
# stage_names.tcl.  The chain registers are the tiles' u_ctrl stages, the
# evaluator's are u_eval and u_merge, and the falloff's are the top's
# u_falloff.  A register of these that no name or rule places fails the
# check.  Each stage is taken over all tile copies, and its worst copy is
# named.  The top's other pipelines go to a table of their own, which is
# reported and not judged.
set top_units $::env(FLAT_TOP_UNITS)
if {![llength $top_units]} {
  error "flat timing: no limited units of $top given"
}
set stages {}
set stage_count {}
set stage_crossing {}
set constant {}
set unconstrained {}
set others {}
set other_count {}
set other_idle {}
set ruled {}
set unplaced {}
set outside {}
set other_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> register pin_name]} continue
  if {$pin_name ne "D"} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict incr other_pins [expr {[string match *_ASAP7_* $master] ? "$pin_name pins of flip-flops" : "input pins of $master"}]
    continue
  }
  set level [level_of $register]
  set local [expr {$level eq $top ? $register : [string range $register [string length $level/] end]}]
  set named [regexp {^(?:.*[./])?s\d+_[^./]*$} $local]
  lassign [limited_stage $local] unit number
  if {$level eq $top && ![limited_unit $unit $top_units]} {
    set key [other_stage $local]
    if {$key eq ""} {
      dict incr outside [expr {$unit eq "" ? $top : [lindex [split $unit .] 0]}]
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set kind [expr {[llength [get_property [get_pins $register/CLK] clocks]] ? "constant data" : "unconstrained"}]
      dict lappend other_idle [list $kind {*}$key] $register
      continue
    }
    dict incr other_count $key
    if {![dict exists $others $key] || $slack < [lindex [dict get $others $key] 0]} {
      dict set others $key [list $slack $register]
    }
    continue
  }
  if {$level eq $top} {
    set pipeline falloff
  } else {
    switch -glob -- $unit {
      u_ctrl*  { set pipeline chain }
      u_eval*  -
      u_merge* { set pipeline evaluator }
      default  { set pipeline "" }
    }
  }
  if {$number eq "" || $pipeline eq ""} {
    lappend unplaced $register
    continue
  }
  set key [list $pipeline $unit $number]
  if {!$named} {
    regsub {\$.*$} [lindex [split [regsub -all {\[\d+\]} $local ""] "./"] end] "" base
    dict incr ruled "$pipeline $unit s$number $base"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    # A clocked register without a path has a constant data input.
    if {[llength [get_property [get_pins $register/CLK] clocks]]} {
      dict lappend constant $key $register
    } else {
      dict lappend unconstrained $key $register
    }
    continue
  }
  dict incr stage_count $key
  if {[dict exists $crossing_ends $name]} {
    dict incr stage_crossing $key
  }
  if {![dict exists $stages $key] || $slack < [lindex [dict get $stages $key] 0]} {
    dict set stages $key [list $slack $register]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
report_header $out "flat timing of $top at $corner, [join $judged { and }] judged, propagated clocks"
puts $out ""

puts $out "Endpoints by level (slack in ps)"
puts $out [format "%-10s %-6s %9s %10s %12s %8s  %s" level check endpoints wns tns failing worst_endpoint]
foreach {side delay} $sides {
  foreach key [lsort -dictionary [dict keys [dict get $levels $side]]] {
    set entry [dict get $levels $side $key]
    puts $out [format "%-10s %-6s %9d %10s %12.1f %8d  %s" $key $side [dict get $entry count] \
      [ps [dict get $entry worst]] [dict get $entry tns] [dict get $entry failing] [dict get $entry endpoint]]
  }
}
puts $out ""

puts $out "Paths across tile boundaries, worst path to each endpoint (slack in ps)"
puts $out [format "%-6s %-6s %-22s %6s %10s  %s" check ports levels paths worst from_to]
foreach {side delay} $sides {
  if {![dict exists $crossing $side]} {
    error "flat timing: no $side path crosses a tile boundary"
  }
  foreach key [lsort -dictionary [dict keys [dict get $crossing $side]]] {
    lassign [dict get $crossing $side $key] slack from to
    puts $out [format "%-6s %-6s %-22s %6d %10s  %s -> %s" $side {*}$key \
      [dict get $crossing_count "$side $key"] [ps $slack] $from $to]
  }
}
puts $out ""

puts $out "Worst paths (full paths in [file tail $path_report])"
foreach {side delay} $sides {
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    puts $out [format "%-6s %10s  %s -> %s" $side [ps [get_property $path slack]] $from $to]
  }
}
puts $out ""

set short 0
if {$corner eq "SS"} {
  puts $out "Setup slack by pipeline stage after routing, worst over the tile copies (rule: $margin ps)"
  puts $out [format "%-10s %-18s %5s %9s %9s %10s  %s" pipeline unit stage endpoints crossing slack_ps worst_register]
  set order [lsort -command {apply {{a b} {
    foreach index {0 1} {
      set order [string compare [lindex $a $index] [lindex $b $index]]
      if {$order != 0} { return $order }
    }
    expr {[lindex $a 2] - [lindex $b 2]}
  }}} [dict keys $stages]]
  foreach key $order {
    lassign [dict get $stages $key] slack register
    set flag ""
    if {$slack < $margin} {
      incr short
      set flag "  below $margin"
    }
    set crossed [expr {[dict exists $stage_crossing $key] ? [dict get $stage_crossing $key] : 0}]
    puts $out [format "%-10s %-18s s%-4s %9d %9d %10.1f  %s%s" {*}$key [dict get $stage_count $key] \
      $crossed $slack $register $flag]
  }
  dict for {key registers} $constant {
    puts $out "constant data: [lrange $key 1 end], [llength $registers] endpoints without a path, such as [lindex $registers 0]"
  }
  dict for {key registers} $unconstrained {
    puts $out "unconstrained: [lrange $key 1 end], [llength $registers] endpoints, such as [lindex $registers 0]"
  }
  puts $out ""

  puts $out "Setup slack by register stage of the other pipelines, reported without a limit"
  puts $out [format "%-10s %-36s %5s %9s %10s  %s" pipeline unit stage endpoints slack_ps worst_register]
  foreach key [lsort -command other_order [dict keys $others]] {
    lassign [dict get $others $key] slack register
    puts $out [format "%-10s %-36s %-5s %9d %10.1f  %s" {*}$key [dict get $other_count $key] $slack $register]
  }
  dict for {key registers} $other_idle {
    puts $out "[lindex $key 0]: [lrange $key 1 end], [llength $registers] endpoints without a path, such as [lindex $registers 0]"
  }
  puts $out "other pipelines $corner: [dict size $others] stages reported"
  puts $out ""

  puts $out "Registers without a stage name, placed by rule (pipeline, unit, stage, register, endpoints over the copies)"
  foreach entry [lsort -dictionary [dict keys $ruled]] {
    puts $out [format "  %-46s %6d" $entry [dict get $ruled $entry]]
  }
  puts $out "placed by rule: [dict size $ruled] register groups"
  foreach register [lrange $unplaced 0 19] {
    puts $out "not placed in a stage: $register"
  }
  dict for {unit number} $outside {
    puts $out "outside the pipelines: $unit, $number registers, not judged"
  }
  dict for {kind number} $other_pins {
    puts $out "not a stage endpoint: $number $kind"
  }
  puts $out ""
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures {}
if {$annotation_faults} {
  lappend failures "$annotation_faults drivers of loaded nets without full parasitics"
}
foreach {side delay} $sides {
  set entry [dict get $levels $side all]
  set verdict [expr {[dict get $entry worst] < 0 ? "FAIL" : "pass"}]
  if {$side ni $judged} {
    set verdict "reported"
  } elseif {$verdict eq "FAIL"} {
    lappend failures "$side WNS [ps [dict get $entry worst]] ps"
  }
  puts $out [format "%s %s: %s (WNS %s ps, TNS %.1f ps, %d failing endpoints)" $side $corner $verdict \
    [ps [dict get $entry worst]] [dict get $entry tns] [dict get $entry failing]]
}
if {$corner eq "SS"} {
  set missing {}
  foreach pipeline {chain evaluator falloff} {
    if {[lsearch -index 0 [dict keys $stages] $pipeline] < 0} {
      lappend missing $pipeline
    }
  }
  if {[llength $missing]} {
    lappend failures "no stage registers of [join $missing {, }]"
  }
  if {[dict size $unconstrained]} {
    lappend failures "[dict size $unconstrained] stages with unconstrained endpoints"
  }
  if {[llength $unplaced]} {
    lappend failures "[llength $unplaced] registers of the limited pipelines not placed in a stage, such as [lindex $unplaced 0]"
  }
  if {$short} {
    lappend failures "$short stages below $margin ps"
  }
  set placement [expr {[llength $unplaced] ? ", [llength $unplaced] registers not placed in a stage" : ""}]
  puts $out "stage slack $corner: [expr {$short || [dict size $unconstrained] || [llength $missing] || [llength $unplaced] ? {FAIL} : {pass}}] ($short of [dict size $stages] stages below $margin ps)$placement"
}
if {[llength $failures]} {
  puts $out "flat timing $corner: FAIL ([join $failures {; }])"
} else {
  puts $out "flat timing $corner: pass"
}
close $out

# ----------------------------------------------------------------------------
# Full paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap} -digits 1 > $path_report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap} -digits 1 >> $path_report

puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
