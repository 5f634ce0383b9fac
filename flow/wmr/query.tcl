# ============================================================================
# query.tcl : design queries shared by the floorplan and scan steps
# ============================================================================

# ----------------------------------------------------------------------------
# Units and regions
# ----------------------------------------------------------------------------
# The first level of a flat name is the unit (u_falloff.g_lane[0]... is
# u_falloff).  Cells that synthesis added without a unit name have none.
proc unit_of {inst} {
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

# The east region holds the unit that owns the curve SRAMs and the units that
# drive vout_*, found back through unnamed buffers.
proc east_units {block} {
  set units {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      dict set units [unit_of $inst] 1
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match vout_* [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set unit [unit_of $inst]
      if {$unit ne ""} {
        dict set units $unit 1
        break
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return [dict keys $units]
}

# Synthesis leaves many cells without a unit name.  Each such cell takes the
# region of the nearest named cell, found breadth first over signal nets of
# at most 64 pins, so that clock, reset and scan enable nets join nothing and
# no path runs through a macro.
proc map_regions {block east} {
  set region {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of $inst]
    if {$unit eq ""} continue
    dict set region [$inst getName] [expr {$unit in $east ? "east" : "west"}]
    lappend queue $inst
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set side [dict get $region [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 64} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $region [$neighbour getName]] || [[$neighbour getMaster] isBlock]} continue
        dict set region [$neighbour getName] $side
        lappend queue $neighbour
      }
    }
  }
  set ::regions $region
}

proc region_of {inst} {
  if {[dict exists $::regions [$inst getName]]} {
    return [dict get $::regions [$inst getName]]
  }
  return west
}

# ----------------------------------------------------------------------------
# Tiles in chain order
# ----------------------------------------------------------------------------
# Follows east_rst_n to the next tile's west_rst_n, from the tile whose chain
# input comes from the top's own logic.
proc tile_chain {block} {
  set next {}
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wmr_tile"} continue
    lappend tiles $inst
  }
  set first {}
  foreach tile $tiles {
    set west_net [[$tile findITerm west_rst_n] getNet]
    set driver [$west_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "wmr_tile"} {
      lappend first $tile
    } else {
      dict set next [[$driver getInst] getName] $tile
    }
  }
  if {[llength $first] != 1} {
    error "tile chain: [llength $first] tiles take their chain input from the top"
  }
  set order [lindex $first 0]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  if {[llength $order] != [llength $tiles]} {
    error "tile chain: [llength $order] of [llength $tiles] tiles follow one another"
  }
  return $order
}

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------
# Walks back from the clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "clock_of: no clock port reaches [$inst getName]"
}

# ----------------------------------------------------------------------------
# Top scan chains
# ----------------------------------------------------------------------------
# scan_in bits that no tile reads belong to the top.  Each region and clock
# gets chains of at most 500 flip-flops, the spare chains go to the larger
# groups, and chains take the free bits in the order cfg, west core, east.
proc scan_plan {block} {
  set limit $::chain_limit
  set counts {west,clk_cfg 0 west,clk_core 0 east,clk_core 0 east,clk_cfg 0}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict incr counts "[region_of $inst],[clock_of $inst]"
  }
  if {[dict get $counts east,clk_cfg]} {
    error "scan plan: clk_cfg registers in the east region"
  }

  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    set read 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "wmr_tile"} {
          set read 1
        }
      }
    }
    if {!$read} {
      lappend free $bit
    }
  }
  set free [lsort -integer $free]

  set groups {west,clk_cfg west,clk_core east,clk_core}
  set chains {}
  set total 0
  foreach group $groups {
    set need [expr {([dict get $counts $group] + $limit - 1) / $limit}]
    dict set chains $group $need
    incr total $need
  }
  if {$total > [llength $free]} {
    error "scan plan: $total chains needed, [llength $free] scan ports free"
  }
  for {set spare [expr {[llength $free] - $total}]} {$spare > 0} {incr spare -1} {
    set best ""
    set most 0
    foreach group {west,clk_core east,clk_core} {
      set load [expr {double([dict get $counts $group]) / ([dict get $chains $group] + 1)}]
      if {$load > $most} {
        set most $load
        set best $group
      }
    }
    dict incr chains $best
  }

  set plan {}
  set next 0
  foreach group $groups {
    set bits [lrange $free $next [expr {$next + [dict get $chains $group] - 1}]]
    incr next [dict get $chains $group]
    dict set plan $group [dict create flops [dict get $counts $group] bits $bits]
  }
  return $plan
}

