# ============================================================================
# open_ring.tcl : ringed nets cleared for a fresh route
# ============================================================================

# Called between global_route -start_incremental and -end_incremental.  Each
# net loses its detailed wire, so that the end of the incremental global
# route gives it new guides and detailed_route wires it again from them.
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
    odb::dbWire_destroy $wire
    lappend opened $net
  }
  puts "open rings: wires of [llength $opened] nets removed"
  return $opened
}
