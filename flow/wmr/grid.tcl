# ============================================================================
# grid.tcl : power grid of the top level
# ============================================================================

source flow/lib/setup.tcl

# Kit views first, since the first Liberty read sets the time unit and the
# SRAMs' views are in ns.
read_kit_libs
read_macro_libs
read_db $level_dir/floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 serve the top's own regions and
# stop at the tiles.  M7 runs over everything and meets the tiles' M6 pins,
# and the M8 and M9 mesh spreads the bump current over the whole die.
# The SRAMs draw most of the top's current, and a mesh of 1.6 um straps at
# 10.8 um dropped 4.5% and 5.6% between their bumps, mostly in M8 and M9
# around each feed point.  The straps are therefore near the layers' 2 um
# width limit at half that pitch, with the 1 um spacing of wide metal, so
# that every 16 um bump pad covers three straps of its net.
# The M5 straps stand at 2.7 um: at 5.4 um the cells' rails and via stacks
# onto M5 held about 8 mV of the drop next to a bump, and the SRAM in the
# south-west corner read 2.698% on VSS at sign-off.
# The M6 straps run in line with the tiles' own M6 straps, so that they
# reach the tile edge only at heights that the tiles' chain pins keep clear.
proc tile_strap_offset {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set lowest 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wmr_tile"} continue
    set origin [lindex [$inst getLocation] 1]
    foreach net {VDD VSS} {
      foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} continue
          set lowest [expr {min($lowest, double($origin + [$box yMin]) / $dbu)}]
        }
      }
    }
    break
  }
  set pitch 5.4
  expr {fmod($lowest - $core_y0, $pitch)}
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset [tile_strap_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.700 -spacing 1.000 -pitch 5.400 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.700 -spacing 1.000 -pitch 5.400 -offset 2.000

# V6 and V8 arrays need an explicit cut pitch, or their default spacing
# breaks the technology's via rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins run east to west on M4, under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells wmr_tile -halo {0 0 0 0} \
  -obstructions {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# M7 straps at the tiles' edges
# ----------------------------------------------------------------------------
# An M7 strap that crosses a tile's west or east edge drops its V6 array onto
# the channel's M6 strap right beside the tile's port pins, within spacing of
# the port wires.  Such straps are removed with the vias onto them; the
# neighbouring straps, 5.4 um away, carry their current.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round(0.3 * $dbu)}]
set tile_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wmr_tile"} continue
  lappend tile_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  set tile_bottom [[$inst getBBox] yMin]
  set tile_top    [[$inst getBBox] yMax]
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set removed_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set spans {}
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      foreach edge $tile_edges {
        if {[$box xMin] - $clearance < $edge && [$box xMax] + $clearance > $edge} {
          lappend spans [list [$box xMin] [$box xMax]]
          lappend doomed $box
          break
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ni {{M6 M7} {M7 M8}}} continue
      foreach span $spans {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          lappend doomed $box
          break
        }
      }
    }
    incr removed_straps [llength $spans]
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $removed_straps M7 straps at tile edges removed"

# The core grid leaves M6 stubs in the channels, from an M7 strap's V6 array
# to 0.1 um short of a tile's edge, where they run beside the tiles' M6 port
# wires within spacing.  They join nothing but that M7 strap, so they go too.
set tile_boxes [lsort -integer -index 0 [lmap {west east} $tile_edges {list $west $east}]]
set channels {}
foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}
set removed_stubs 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stubs {}
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      foreach channel $channels {
        if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1] &&
            [$box yMin] >= $tile_bottom && [$box yMax] <= $tile_top} {
          lappend stubs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend doomed $box
          break
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne {M6 M7}} continue
      foreach stub $stubs {
        lassign $stub x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend doomed $box
          break
        }
      }
    }
    incr removed_stubs [llength $stubs]
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $removed_stubs M6 stubs in the channels removed"

# The regions' M6 straps also run on through the two outer channels to
# 0.13 um short of the outer tiles, where the vias of the tiles' M6 port
# wires land within spacing of their ends.  They are cut back to the regions'
# edges, with the vias on the parts cut off.
set core_x0 [[$block getCoreArea] xMin]
set core_x1 [[$block getCoreArea] xMax]
set west_edge [expr {$core_x0 + round($west_width * $dbu)}]
set east_edge [expr {$core_x1 - round($east_width * $dbu)}]
set trimmed_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set cuts {}
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box yMin] < $tile_bottom || [$box yMax] > $tile_top} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$x0 < $west_edge && $x1 > $west_edge} {
        lappend cuts [list $west_edge [$box yMin] $x1 [$box yMax]]
        set x1 $west_edge
      } elseif {$x0 < $east_edge && $x1 > $east_edge} {
        lappend cuts [list $x0 [$box yMin] $east_edge [$box yMax]]
        set x0 $east_edge
      } else {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax] [$box getWireShapeType]
      lappend doomed $box
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ni {{M5 M6} {M6 M7}}} continue
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend doomed $box
          break
        }
      }
    }
    incr trimmed_straps [llength $cuts]
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $trimmed_straps M6 straps cut back to the regions' edges"

# Where two trunk rows of the strip overlap in x, the grid's local M5
# stripes of one are cut to a sliver beside those of the other, which breaks
# the V5 enclosure rule.  Slivers go, with their vias; each row keeps its own
# full stripes, and the check of the grid below fails on a row left without.
set sliver_width [expr {round($m5_strap_width * $dbu)}]
set removed_slivers 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set slivers {}
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {min([$box getDX], [$box getDY]) >= $sliver_width} continue
      lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend doomed $box
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ni {{M4 M5} {M5 M6}}} continue
      foreach sliver $slivers {
        lassign $sliver x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend doomed $box
          break
        }
      }
    }
    incr removed_slivers [llength $slivers]
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $removed_slivers M5 slivers removed"

# The cells are not placed yet, and the grid's terminals are the bumps below.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# A bump feeds the M9 straps of its net where they lie under its 16 um
# pad, and never whole straps.  Each strap is fed at points one strap width
# apart along the part under the pad, since the pad's cuts cover all of it.
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set pad_half [expr {$bump_pad / 2}]

set sources [open $level_dir/power_sources.toml w]
puts $sources "# Bump feed points of the top level's grid, written by flow/wmr/grid.tcl"
puts $sources "\[power.sources\]"
dict for {name origin} $bump_origins {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                           [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
    }
  }
  set points {}
  for {set bump_x $origin} {$bump_x + $pad_half <= $die_x} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $origin} {$bump_y + $pad_half <= $die_y} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set found 0
      foreach strap $straps {
        lassign $strap strap_x low high width
        if {abs($strap_x - $bump_x) > $pad_half || $bump_y < $low || $bump_y > $high} continue
        set steps [expr {int(floor(($pad_half - $width / 2) / $width))}]
        for {set step -$steps} {$step <= $steps} {incr step} {
          set point_y [expr {$bump_y + $step * $width}]
          if {$point_y - $width / 2 < $low || $point_y + $width / 2 > $high} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
        incr found
      }
      if {!$found} {
        error "bump at $bump_x $bump_y of $name has no M9 strap under its pad"
      }
    }
  }
  puts $sources "$name = \[\n  [join $points ",\n  "]\n\]"
  puts "grid: $name fed at [llength $points] points"
}
close $sources

write_db $level_dir/grid.odb
