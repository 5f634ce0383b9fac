# ============================================================================
# pins.tcl : helpers for placing block pins on tracks
# ============================================================================

# Track coordinates of a layer across its preferred direction, in um
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set dbu [$block getDbUnitsPerMicron]
  set origin [expr {double([lindex $coords 0]) / $dbu}]
  set step   [expr {double([lindex $coords 1] - [lindex $coords 0]) / $dbu}]
  return [list $origin $step]
}

# Spans {low high} in um, across the layer's direction, that supply wires of
# that layer cover, widened by a clearance
proc supply_spans {layer_name clearance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend spans [list [expr {double([$box yMin]) / $dbu - $clearance}] \
                              [expr {double([$box yMax]) / $dbu + $clearance}]]
        } else {
          lappend spans [list [expr {double([$box xMin]) / $dbu - $clearance}] \
                              [expr {double([$box xMax]) / $dbu + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# The track of the layer nearest to a coordinate that no supply span covers
proc free_track {layer_name coord spans} {
  lassign [track_grid $layer_name] origin step
  set index [expr {round(($coord - $origin) / $step)}]
  for {set offset 0} {$offset < 1000} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      set track [expr {$origin + $candidate * $step}]
      set blocked 0
      foreach span $spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return $track
      }
    }
  }
  error "no free $layer_name track near $coord"
}

# Port bits of the top block matching a pattern, in the order of the
# synthesized netlist's port list, each bus from bit 0 up
proc ports_in_order {pattern} {
  set netlist [open $::level_dir/synth.v]
  set text [read $netlist]
  close $netlist
  regexp "module\\s+$::level\\s*\\((\[^)\]*)\\)" $text -> header
  set bases [regsub -all {[\s,]+} [string trim $header] " "]

  set block [ord::get_db_block]
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^$base\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set name [lindex $bit 1]
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return $names
}
