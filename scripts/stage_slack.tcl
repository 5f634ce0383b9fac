# ============================================================================
# stage_slack.tcl : worst setup slack of each pipeline register stage
# ============================================================================

source scripts/stage_names.tcl

set level   $::env(LEVEL)
set stage   $::env(STAGE)
set margin  $::env(STAGE_MARGIN_PS)
set report  $::env(STAGE_REPORT)
set sdc     $::env(STAGE_SDC)

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
foreach lib [concat $::env(LIBS_SS) $::env(STAGE_LIBS)] {
  read_liberty $lib
}
# A netlist stands in for a database in the check's own test cases.
set netlist [string match *.v $::env(STAGE_DB)]
if {$netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_DB)
  link_design $level
} else {
  read_db $::env(STAGE_DB)
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef [file rootname $::env(STAGE_DB)].spef
if {$netlist} {
  set parasitics "none (netlist)"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$stage eq "place"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  # The timer sees an extraction only once it is written and read back.
  # Without that, the routed check of releases 1.0 and 1.1 timed no wires.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set extracted [file rootname $report].spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Once the tree is built the constraints are read again with it, after the
# parasitics, and the clocks are propagated, so that every path sees its own
# clock arrivals and the port budgets count from the registers' mean arrival.
set clocks ideal
if {!$netlist && $stage ne "place"} {
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set clocks propagated
}

# The 5% derates are set again after the SDC, so that the report holds them
# even if the SDC changes.  Cell-specific derates in the SDC still win.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Endpoints by unit and stage
# ----------------------------------------------------------------------------
# A stage register is named sN_ in its unit.  The unit is the path of
# module instances (u_) above it, without generate blocks and indices
# (g_eval[3].u_eval is u_eval), or the level itself for its own registers.
# The other registers of the top's unlimited pipelines go to a table of
# their own, which is reported and not judged.  Every other register of the
# limited units (STAGE_UNITS) takes its stage from the rules of
# stage_names.tcl, and one that no rule places fails the check.
set limited_units $::env(STAGE_UNITS)
if {![llength $limited_units]} {
  error "stage slack: no limited units given for $level"
}
set worst {}
set unconstrained {}
set constant {}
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
  lassign [limited_stage $register] unit number
  set named [regexp {^(?:.*[./])?s\d+_[^./]*$} $register]
  if {!$named} {
    set key [other_stage $register]
    if {$key ne ""} {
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
    if {![limited_unit $unit $limited_units]} {
      dict incr outside [expr {$unit eq "" ? $level : [lindex [split $unit .] 0]}]
      continue
    }
    if {$number eq ""} {
      lappend unplaced $register
      continue
    }
  }
  if {$unit eq ""} {
    set unit $level
  }
  set key [list $unit $number]
  if {!$named} {
    regsub {\$.*$} [lindex [split [regsub -all {\[\d+\]} $register ""] "./"] end] "" base
    dict incr ruled "$unit s$number $base"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    # A clocked register without a slack has a constant data input (the low
    # bits of a square, say), which no path can miss.
    if {[llength [get_property [get_pins $register/CLK] clocks]]} {
      dict lappend constant $key $register
    } else {
      dict lappend unconstrained $key $register
    }
    continue
  }
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $register]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set keys [lsort -command {apply {{a b} {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}
}}} [dict keys $worst]]

set out [open $report w]
puts $out "stage slack $level at $stage, SS libraries, 5% derates, parasitics $parasitics, $clocks clocks"
puts $out "database $::env(STAGE_DB), constraints $sdc"
if {$stage eq "place"} {
  puts $out "rule: at placement a report only; after routing every stage keeps $margin ps"
} else {
  puts $out "rule: every stage keeps at least $margin ps of setup slack"
}
puts $out ""
puts $out [format "%-20s %5s %9s %10s  %s" unit stage endpoints slack_ps worst_register]
set short 0
foreach key $keys {
  lassign [dict get $worst $key] slack register
  set flag ""
  if {$slack < $margin} {
    incr short
    set flag "  below $margin"
  }
  puts $out [format "%-20s s%-4s %9d %10.1f  %s%s" [lindex $key 0] [lindex $key 1] \
    [dict get $count $key] $slack $register $flag]
}
dict for {key registers} $constant {
  puts $out "constant data: [lindex $key 0] s[lindex $key 1], [llength $registers] endpoints without a path, such as [lindex $registers 0]"
}
dict for {key registers} $unconstrained {
  puts $out "unconstrained: [lindex $key 0] s[lindex $key 1], [llength $registers] endpoints, such as [lindex $registers 0]"
}
if {[dict size $others] || [dict size $other_idle]} {
  puts $out ""
  puts $out "Other pipelines, reported without a limit"
  puts $out [format "%-10s %-36s %5s %9s %10s  %s" pipeline unit stage endpoints slack_ps worst_register]
  foreach key [lsort -command other_order [dict keys $others]] {
    lassign [dict get $others $key] slack register
    puts $out [format "%-10s %-36s %-5s %9d %10.1f  %s" {*}$key [dict get $other_count $key] $slack $register]
  }
  dict for {key registers} $other_idle {
    puts $out "[lindex $key 0]: [lrange $key 1 end], [llength $registers] endpoints without a path, such as [lindex $registers 0]"
  }
  puts $out "other pipelines: [dict size $others] stages reported"
}

puts $out ""
puts $out "Registers without a stage name, placed by rule (unit, stage, register, endpoints)"
foreach entry [lsort -dictionary [dict keys $ruled]] {
  puts $out [format "  %-36s %6d" $entry [dict get $ruled $entry]]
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

set failures {}
if {[llength $unplaced]} {
  lappend failures "[llength $unplaced] registers of the limited units not placed in a stage, such as [lindex $unplaced 0]"
}
if {![llength $keys]} {
  lappend failures "no stage registers (sN_) found"
}
if {[dict size $unconstrained]} {
  lappend failures "[dict size $unconstrained] stages have unconstrained endpoints"
}
if {$stage ne "place" && $short} {
  lappend failures "$short stages below $margin ps"
}
puts $out ""
if {[llength $failures]} {
  puts $out "stage slack: FAIL ([join $failures {; }])"
} elseif {$stage eq "place"} {
  puts $out "stage slack: reported ($short of [llength $keys] stages below $margin ps, judged after routing)"
} else {
  puts $out "stage slack: pass ([llength $keys] stages)"
}
close $out

puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
