# ============================================================================
# report.tcl : timing, area and stage slack reports
# ============================================================================

# Worst setup slack of the registers of each pipeline stage, named sN_ in the
# RTL, keyed by stage number
proc stage_slacks {} {
  set worst {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    set inst [regsub {/D$} $name ""]
    if {![regexp {(?:^|\.)s(\d+)_[^.]*$} $inst -> stage]} continue
    set slack [get_property $pin slack_max]
    if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
      dict set worst $stage [list $slack $name]
    }
    dict incr count $stage
  }
  set table {}
  foreach stage [lsort -integer [dict keys $worst]] {
    lappend table [list $stage [dict get $count $stage] {*}[dict get $worst $stage]]
  }
  return $table
}

# Share of cells of each threshold flavour, taps and fill left out
proc vt_shares {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt n} $counts {
    dict set counts $vt [expr {100.0 * $n / max($total, 1)}]
  }
  return $counts
}

# Clock arrival at the registers, read once the tree stands: mean, earliest
# and latest register (the spread is the tree's global skew)
proc report_clock_tree {out} {
  report_clock_skew -digits 1 > $out.clock_skew.txt
  report_clock_skew -hold -digits 1 >> $out.clock_skew.txt
  report_clock_latency -digits 1 > $out.clock_latency.txt
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set figures ${name}_arrival_${corner}_ps [format "%.1f mean, %.1f to %.1f, spread %.1f" \
        $mean $low $high [expr {$high - $low}]]
    }
  }
  return $figures
}

# Markers in a report of the router's checker, one 'violation type' line each
proc marker_count {path} {
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Extra figures are given as a dict of name and value.
proc report_stage {stage {extra {}}} {
  set out $::level_dir/reports/$stage

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $out.setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $out.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out.electrical.txt

  set block [ord::get_db_block]
  # Utilization counts taps and leaves out fill, over the rows of the core.
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^TAPCELL} [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[$inst findITerm SI] ne "NULL"} { incr flops }
    set cell_area [expr {$cell_area + $area}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set dbu [$block getDbUnitsPerMicron]

  set summary [open $out.summary.txt w]
  puts $summary [format "%-22s %s" stage $stage]
  puts $summary [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
  puts $summary [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
  puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
  puts $summary [format "%-22s %d" cells $cells]
  puts $summary [format "%-22s %d" flops $flops]
  puts $summary [format "%-22s %.1f" cell_area_um2 [expr {$cell_area / $dbu / $dbu}]]
  puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
  dict for {vt share} [vt_shares] {
    puts $summary [format "%-22s %.1f" vt_${vt}_pct $share]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set extra [dict merge [report_clock_tree $out] $extra]
  }
  dict for {name value} $extra {
    puts $summary [format "%-22s %s" $name $value]
  }
  puts $summary ""
  puts $summary [format "%-6s %6s %10s  %s" stage flops slack_ps worst_register]
  foreach row [stage_slacks] {
    lassign $row number count slack name
    puts $summary [format "s%-5s %6d %10.1f  %s" $number $count $slack $name]
  }
  close $summary

  puts "---- $stage"
  puts [exec cat $out.summary.txt]
}
