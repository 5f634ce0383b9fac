# ============================================================================
# edit_procs.tcl : database edits of the functional ECO
# ============================================================================

set ::touched {}
set ::net_count 0
set ::removed_registers {}

# The database keeps the brackets of register names escaped, as synthesis
# wrote them, so new registers take the same form.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc is_new {inst} {
  expr {![dict exists $::start_cells [$inst getName]]}
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc new_net {stem} {
  incr ::net_count
  odb::dbNet_create [ord::get_db_block] "$::eco_prefix${stem}_$::net_count"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Moves a pin to a net, and marks both nets for the sweep and the reroute.
# The scan enable trees are dont_touch, so that repair leaves them, and take
# the new pins with the mark lifted for the change alone.
proc attach {iterm net} {
  if {$iterm eq "NULL"} {
    error "attach: no such pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst pin stem} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $stem]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Patch references
# ----------------------------------------------------------------------------
# new NAME: a net of the patch; reg NAME: a register's output; port NAME: an
# input port, behind its port buffer where it has one; pin INSTANCE PIN: an
# output of a macro or tile; net NAME: a net of the start taken as it is.
proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reg {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "patch: no register $name"
      }
      return [output_net $inst QN q]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "patch: no port $name"
      }
      set net [$bterm getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "patch: no instance $name"
      }
      return [output_net $inst $pin pin]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "patch: net $name is not in the start"
      }
      return $net
    }
  }
  error "patch: reference $reference"
}

# An output port takes its new signal at the input of its port buffer.
proc rewire_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "rewire: port $name has no port buffer"
  }
  attach [[$driver getInst] findITerm A] $net
}

# ----------------------------------------------------------------------------
# Removed registers and dead logic
# ----------------------------------------------------------------------------
# A removed register leaves its chain: its successor takes the register's
# own scan input.
proc remove_register {inst} {
  if {$inst eq "NULL"} {
    error "remove: no such register"
  }
  set next [scan_successor $inst]
  if {$next ne ""} {
    attach $next [[$inst findITerm SI] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::removed_registers [$inst getName]
  odb::dbInst_destroy $inst
}

# Cells whose outputs drive nothing are removed, back through their inputs,
# starting from the nets that the patch touched.  Registers, clock gates,
# macros, taps and fill stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

proc sweep_dead_logic {} {
  set block [ord::get_db_block]
  set removed {}
  set queue [dict keys $::touched]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![removable $inst]} continue
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        touch $other
        $iterm disconnect
        if {$other ne $net} {
          lappend queue [$other getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

proc check_connections {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
proc seed_places {rounds} {
  set block [ord::get_db_block]
  set places {}
  set fresh {}
  foreach inst [$block getInsts] {
    if {[is_new $inst]} {
      lappend fresh $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $fresh {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 64} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y
          } elseif {![is_new $neighbour]} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach inst $fresh {
    if {![dict exists $places [$inst getName]]} {
      error "seed: [$inst getName] shares no net with a placed cell"
    }
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock sources and scan chains
# ----------------------------------------------------------------------------
# The clock source of a register, as the patch names it: port:NAME, or
# pin:GATE/GCLK behind a clock gate, through the tree's buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return "pin:[$cell getName]/GCLK"
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan input that a register's output reaches through buffers and
# inverters, or the scan output port, or nothing.
proc scan_successor {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [loads_of $net] {
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [$cell findITerm SE] ne "NULL"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Top chains from their scan input ports, as lists of register names
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set first ""
    set queue [list $net]
    while {[llength $queue] && $first eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [loads_of $current] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set first $cell
          break
        }
        if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
          lappend queue [[$cell findITerm Y] getNet]
        }
      }
    }
    if {$first eq ""} continue
    set chain {}
    set inst $first
    while {1} {
      lappend chain [$inst getName]
      set next [scan_successor $inst]
      if {$next eq "" || [llength $chain] > 2 * $::chain_limit} {
        error "scan chain $bit: broken behind [$inst getName]"
      }
      if {[string match scan_out* [$next getName]]} break
      set inst [$next getInst]
    }
    dict set chains $bit $chain
  }
  return $chains
}

proc chain_position {chains name} {
  dict for {bit chain} $chains {
    set index [lsearch -exact $chain $name]
    if {$index >= 0} {
      return [list $bit $index]
    }
  }
  return {}
}

# The nearest register of the start with the same clock source and region
# whose chain has room, and which is neither a chain's last register nor a
# register whose output also drives its successor's data (a synchronizer).
proc nearest_register {inst clock chains} {
  lassign [$inst getLocation] x y
  set region [region_of $inst]
  set best ""
  set best_distance 0
  foreach other [[ord::get_db_block] getInsts] {
    if {[is_new $other] || [$other findITerm SE] eq "NULL"} continue
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[region_of $other] ne $region || [clock_source $other] ne $clock} continue
    set position [chain_position $chains [$other getName]]
    if {![llength $position]} continue
    lassign $position bit index
    set chain [dict get $chains $bit]
    if {$index == [llength $chain] - 1 || [llength $chain] >= $::chain_limit} continue
    set next [[ord::get_db_block] findInst [lindex $chain [expr {$index + 1}]]]
    if {[[$next findITerm D] getNet] eq [[$other findITerm QN] getNet]} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "scan: no chain register near [$inst getName] ($clock, $region)"
  }
  return $best
}

proc stitch_behind {inst neighbour chains} {
  set next [scan_successor $neighbour]
  attach [$inst findITerm SI] [$next getNet]
  attach $next [output_net $inst QN scan]
  lassign [chain_position $chains [$neighbour getName]] bit index
  dict set chains $bit [linsert [dict get $chains $bit] [expr {$index + 1}] [$inst getName]]
  puts "scan chain $bit: [$inst getName] behind [$neighbour getName]"
  return $chains
}

proc report_chains {chains path} {
  set stream [open $path w]
  set longest 0
  dict for {bit chain} [lsort -stride 2 -integer -index 0 $chains] {
    set new 0
    foreach name $chain {
      if {[is_new [[ord::get_db_block] findInst $name]]} { incr new }
    }
    puts $stream [format "scan_in\[%d\] %4d flops, %d new" $bit [llength $chain] $new]
    set longest [expr {max($longest, [llength $chain])}]
  }
  close $stream
  if {$longest > $::chain_limit} {
    error "scan: a chain holds $longest flops, over $::chain_limit"
  }
}

# ----------------------------------------------------------------------------
# Reroute and figures
# ----------------------------------------------------------------------------
proc touched_nets {start_cells} {
  set block [ord::get_db_block]
  set names $::touched
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    set moved 1
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] x y
      set moved [expr {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y}]
    }
    if {!$moved} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc write_eco_figures {path start_cells removed_cells rerouted} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  set present {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] x y
    if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $start_cells] {
    if {![dict exists $present $name] && ![lindex [dict get $start_cells $name] 3]} {
      incr removed
    }
  }
  set stream [open $path w]
  puts $stream [format "%-22s %d" cells_added $added]
  puts $stream [format "%-22s %d" cells_removed $removed]
  puts $stream [format "%-22s %d" cells_moved $moved]
  puts $stream [format "%-22s %d" nets_rerouted [llength $rerouted]]
  close $stream
  puts [exec cat $path]
}

# ----------------------------------------------------------------------------
# Frozen start of the sign-off
# ----------------------------------------------------------------------------
# The removed cells leave the start's placement and the new registers join
# its clock tree, so both are excepted by name, with their reasons.
proc write_frozen {path removed added} {
  set stream [open $path w]
  puts $stream "# Frozen start of the release 1.1 ECO, written by flow/wmr_eco1/edit.tcl"
  puts $stream "\[frozen\]"
  puts $stream "start = \"build/wmr/final.def\""
  puts $stream "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
  puts $stream "reason = \"the patch removes the listed cells of the start, whose outputs fed only logic that the patched RTL replaces, and adds the listed registers, which join leaf nets of the start's clock tree\""
  puts $stream "except = \["
  foreach name [lsort $removed] {
    puts $stream "  '$name',"
  }
  foreach name [lsort $added] {
    puts $stream "  '$name',"
  }
  puts $stream "\]"
  close $stream
}

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------
proc hold_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new $inst]} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}

proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new $inst]} continue
    lassign [dict get $::start_cells [$inst getName]] x y status fill held
    $inst setPlacementStatus $status
    $inst setDoNotTouch $held
  }
}

# Repair legalizes its own buffers and may shift a start cell by a site to
# make room, so every start cell goes back to its place before the next
# legalization.
proc restore_start_places {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new $inst]} continue
    lassign [dict get $::start_cells [$inst getName]] x y
    if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
      puts "placement: [$inst getName] back to its start place"
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
    }
  }
}

# Repair's own cells and nets take the patch's prefix too.  New registers
# keep their RTL names, which the checks pair by.
proc prefix_new_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![is_new $inst] || [string match $::eco_prefix* [$inst getName]]} continue
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SE] ne "NULL"} continue
    $inst rename $::eco_prefix[$inst getName]
  }
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match $::eco_prefix* [$net getName]]} continue
    if {[string match $::eco_prefix* [[$driver getInst] getName]]} {
      $net rename $::eco_prefix[$net getName]
    }
  }
}
