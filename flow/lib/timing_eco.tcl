# ============================================================================
# timing_eco.tcl : procedures of the speed-grade timing ECO
# ============================================================================

source scripts/stage_names.tcl

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc record_start {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] \
      [[$inst getMaster] getName] [$inst isDoNotTouch]]
  }
  return $cells
}

proc is_new {inst} {
  expr {![dict exists $::start_cells [$inst getName]]}
}

# The clock tree stays as built: its nets and every cell that drives one
# are dont_touch for the whole ECO.
proc hold_clock_tree {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr count
      }
    }
  }
  puts "clock tree: $count cells and their nets held"
}

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
# Repair aims every register at its stage's target by a setup uncertainty
# on its clock pin of the SDC's 20 ps plus that target.  TARGETS holds unit
# and stage number patterns and a target in ps; any other register gets
# DEFAULT.
proc target_pins {targets default} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set inst [regsub {/[^/]+$} [get_full_name $pin] ""]
    lassign [limited_stage $inst] unit stage
    set target $default
    foreach {target_unit target_stage value} $targets {
      if {[string match $target_unit $unit] && [string match $target_stage $stage]} {
        set target $value
      }
    }
    dict lappend groups $target $pin
  }
  return $groups
}

proc set_stage_targets {groups} {
  dict for {target pins} $groups {
    set_clock_uncertainty -setup [expr {$::sdc_setup_uncertainty + $target}] $pins
  }
}

proc clear_stage_targets {groups} {
  dict for {target pins} $groups {
    unset_clock_uncertainty -setup $pins
  }
}

# ----------------------------------------------------------------------------
# Threshold swaps by path
# ----------------------------------------------------------------------------
# Each cell on the worst path of every end below its target, registers
# included, takes the SLVT flavour of its own footprint.  The clock tree
# and cells whose SLVT flavour is dont_use stay as they are.
proc swap_late_paths {dont_use} {
  set block [ord::get_db_block]
  set swapped {}
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set name [$inst getName]
      if {[dict exists $swapped $name]} continue
      if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} continue
      set usable 1
      foreach pattern $dont_use {
        if {[string match $pattern $faster]} {
          set usable 0
        }
      }
      if {!$usable} continue
      replace_cell $name $faster
      dict set swapped $name 1
    }
  }
  puts "threshold swaps by path: [llength $paths] ends, [dict size $swapped] cells"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst own setup slack of every unit and stage, with the targets cleared,
# written as one column of the ECO's group table
proc group_slacks {} {
  set worst {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    set inst [regsub {/D$} $name ""]
    lassign [limited_stage $inst] unit stage
    if {$stage eq ""} {
      set stage other
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    set key "$unit s$stage"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

proc report_groups {label groups path} {
  clear_stage_targets $groups
  set stream [open $path a]
  puts $stream "# $label: setup WNS [format %.1f [worst_slack -max]] ps,\
    hold WNS [format %.1f [worst_slack -min]] ps, SLVT [format %.1f [dict get [vt_shares] SL]]%"
  dict for {key slack} [group_slacks] {
    puts $stream [format "%-12s %-8s %8.1f" $label $key $slack]
  }
  close $stream
  set_stage_targets $groups
}

# Cells added, removed, resized (another master) and moved against the start
proc eco_figures {path} {
  set block [ord::get_db_block]
  set present {}
  set added 0
  set resized 0
  set swapped 0
  set moved {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $::start_cells $name] x y status master
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      incr resized
      if {[regsub {_ASAP7_75t_\w+$} $now ""] eq [regsub {_ASAP7_75t_\w+$} $master ""]} {
        incr swapped
      }
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $::start_cells] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  set stream [open $path w]
  puts $stream [format "%-22s %d" cells_added $added]
  puts $stream [format "%-22s %d" cells_removed [llength $removed]]
  puts $stream [format "%-22s %d" cells_resized $resized]
  puts $stream [format "%-22s %d" cells_vt_swapped $swapped]
  puts $stream [format "%-22s %d" cells_moved [llength $moved]]
  close $stream
  puts [exec cat $path]
  list $moved $removed
}

# Frozen start of the sign-off: the start's placement and clock tree, but
# for the cells that repair moved or removed
proc write_frozen {path start moved removed} {
  set stream [open $path w]
  puts $stream "# Frozen start of the speed-grade ECO, written by flow/lib/timing_eco.tcl"
  puts $stream "# in the ECO's layout step"
  puts $stream "\[frozen\]"
  puts $stream "start = \"$start\""
  puts $stream "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
  puts $stream "reason = \"timing repair at 625 ps moved the listed cells of the start, along their rows, to make room for resized neighbours and new buffers, and removed the listed buffers\""
  puts $stream "except = \["
  foreach name [lsort [concat $moved $removed]] {
    puts $stream "  '$name',"
  }
  puts $stream "\]"
  close $stream
}
