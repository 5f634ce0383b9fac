# ============================================================================
# scan_stitch.tcl : top scan chains, stitched by location
# ============================================================================

set block [ord::get_db_block]
map_regions $block [east_units $block]
set plan [scan_plan $block]

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# A register whose only load is the data pin of another register of the same
# group is stitched directly ahead of it, so a synchronizer's first stage
# never feeds anything but its second stage and never ends a chain.
set group_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set group_of [$inst getName] "[region_of $inst],[clock_of $inst]"
}

# The register that a register's output alone feeds, through at most three
# single-load buffers or inverters, or nothing.
proc next_register {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]]} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [$cell findITerm SI] ne "NULL"} {
      return [$cell getName]
    }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm Y] getNet]
  }
  return ""
}

set successor {}
set glued {}
dict for {name group} $group_of {
  set next [next_register [$block findInst $name]]
  if {$next eq "" || $next eq $name || ![dict exists $group_of $next]} continue
  if {[dict get $group_of $next] ne $group} continue
  dict set successor $name $next
  dict set glued $next 1
}

set segments {}
set taken {}
dict for {name group} $group_of {
  if {[dict exists $glued $name]} continue
  set segment [list $name]
  dict set taken $name 1
  while {[dict exists $successor [lindex $segment end]]} {
    set next [dict get $successor [lindex $segment end]]
    if {[dict exists $taken $next]} break
    lappend segment $next
    dict set taken $next 1
  }
  dict lappend segments $group $segment
}
# Rings of glued registers have no head: cut each at one register.
dict for {name group} $group_of {
  if {[dict exists $taken $name]} continue
  set segment [list $name]
  dict set taken $name 1
  while {[dict exists $successor [lindex $segment end]]} {
    set next [dict get $successor [lindex $segment end]]
    if {[dict exists $taken $next]} break
    lappend segment $next
    dict set taken $next 1
  }
  dict lappend segments $group $segment
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A group's segments are cut by x into one column a chain, with equal
# register counts.  Each chain runs north up the west half of its column and
# back south down the east half, so both ends lie near its pins on the south
# edge.
proc port_x {name} {
  set box [lindex [[$::block findBTerm $name] getBPins] 0]
  [$box getBBox] xMin
}

# The chain's first and last registers are port registers, whose clock
# arrival must stay near the mean.  Behind a clock gate it comes up to a
# whole gated subtree later, so each end takes the nearest segment whose end
# register is clocked without a gate.
proc free_running {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]}
}

proc free_running_ends {items} {
  for {set k 0} {$k < [llength $items]} {incr k} {
    if {[free_running [lindex [lindex $items $k 2] 0]]} {
      set items [linsert [lreplace $items $k $k] 0 [lindex $items $k]]
      break
    }
  }
  for {set k [expr {[llength $items] - 1}]} {$k > 0} {incr k -1} {
    if {[free_running [lindex [lindex $items $k 2] end]]} {
      set items [linsert [lreplace $items $k $k] end [lindex $items $k]]
      break
    }
  }
  return $items
}

set limit $chain_limit
dict for {group entry} $plan {
  set bits [dict get $entry bits]
  if {![llength $bits]} continue
  set bits [lsort -command {apply {{a b} {expr {[port_x "scan_in\[$a\]"] - [port_x "scan_in\[$b\]"]}}}} $bits]

  set placed {}
  set total 0
  foreach segment [dict get $segments $group] {
    lassign [location [$block findInst [lindex $segment 0]]] x y
    lappend placed [list $x $y $segment]
    incr total [llength $segment]
  }
  set placed [lsort -integer -index 0 $placed]

  set chain_count [llength $bits]
  set share [expr {double($total) / $chain_count}]
  set columns [lrepeat $chain_count {}]
  set count 0
  foreach item $placed {
    set column [expr {min($chain_count - 1, int($count / $share))}]
    lset columns $column [concat [lindex $columns $column] [list $item]]
    incr count [llength [lindex $item 2]]
  }

  foreach bit $bits column $columns {
    set half [expr {[llength $column] / 2}]
    set up   [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    set chain {}
    foreach item [free_running_ends [concat $up $down]] {
      set chain [concat $chain [lindex $item 2]]
    }
    if {[llength $chain] > $limit} {
      error "scan chain $bit: [llength $chain] flip-flops, at most $limit"
    }

    # Stitch
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      [$block findBTerm "scan_in\[$bit\]"] connect $previous
    }
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_q"]
        $output connect $previous
      }
    }

    # The port's constant driver goes once the chain takes its place.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan chain $bit: $group, [llength $chain] flip-flops"
  }
}
