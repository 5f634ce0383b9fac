# ============================================================================
# pins.tcl : top pins put back where the released top has them
# ============================================================================

# Run after the floorplan of the grade's top, on its database.  The pin
# placer puts the video and register port pins by the netlist, which the
# grade's synthesis changes, so each pin takes the layer and shape that
# PINS_DEF gives it.  A port missing on either side, or a pin that still
# differs afterwards, stops the step.

source flow/lib/setup.tcl

read_kit_libs
read_macro_libs
read_db $level_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# DEF units of the reference must be those of the database.
proc read_def_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $::dbu} {
    error "pins: $path has no units of $::dbu a micron"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: $path has no PINS section"
  }
  set pins {}
  foreach {entry name} [regexp -all -inline {\n\s+- (\S+) \+ NET[^;]*;} $section] {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
      error "pins: no shape for $name in $path"
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
      error "pins: no place for $name in $path"
    }
    # Shape in die coordinates by the DEF orientation
    switch $orient {
      N { set box [list $x1 $y1 $x2 $y2] }
      S { set box [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
      W { set box [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
      E { set box [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
      default { error "pins: orientation $orient of $name not handled" }
    }
    lassign $box bx1 by1 bx2 by2
    dict set pins $name [list $layer [expr {$px + $bx1}] [expr {$py + $by1}] \
      [expr {$px + $bx2}] [expr {$py + $by2}]]
  }
  return $pins
}

set reference [read_def_pins $::env(PINS_DEF)]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_shape {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $reference $name]} {
    error "pins: port $name is not in $::env(PINS_DEF)"
  }
  set want [dict get $reference $name]
  if {[pin_shape $bterm] eq [list $want]} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign $want layer x1 y1 x2 y2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr moved
}
if {[llength [$block getBTerms]] != [dict size $reference]} {
  error "pins: [llength [$block getBTerms]] ports here, [dict size $reference] in $::env(PINS_DEF)"
}

# Every pin now as in the reference
set differ 0
foreach bterm [$block getBTerms] {
  if {[pin_shape $bterm] ne [list [dict get $reference [$bterm getName]]]} {
    puts "pins: [$bterm getName] still differs: [pin_shape $bterm]"
    incr differ
  }
}
if {$differ} {
  error "pins: $differ pins differ from $::env(PINS_DEF)"
}
puts "pins: $moved of [dict size $reference] pins put back as in $::env(PINS_DEF)"

write_db $level_dir/floorplan.odb
