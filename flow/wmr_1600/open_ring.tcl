# ============================================================================
# open_ring.tcl : ringed nets cleared for a fresh route
# ============================================================================

# Called between global_route -start_incremental and -end_incremental.  Each
# net loses its detailed wire, so that detailed_route wires it again from the
# new global route.  The scan enable trees are dont_touch, which odb keeps
# from losing a wire, so the mark is lifted for the change alone.
proc open_rings {names} {
  set block [ord::get_db_block]
  set opened {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "open rings: no net $name"
    }
    if {[$net isSpecial]} {
      error "open rings: $name is a special net"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "open rings: $name has no wire"
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbWire_destroy $wire
    $net setDoNotTouch $held
    lappend opened $net
  }
  puts "open rings: wires of [llength $opened] nets removed"
  return $opened
}
