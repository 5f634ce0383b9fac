# ============================================================================
# cut_wires.tcl : plants opens in a routed database
# ============================================================================
# Reads CUT_DB_IN, destroys the wires of the first three signal nets that
# have wires and two pins or more, in the database's order, and writes
# CUT_DB_OUT.  Used by the routing gate's self-test (scripts/route_gate.mk).

read_db $::env(CUT_DB_IN)
set cut {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  lappend cut [$net getName]
  if {[llength $cut] == 3} break
}
if {[llength $cut] != 3} {
  puts "cut wires: FAIL, found [llength $cut] routed signal nets, not 3"
  exit 1
}
puts "cut wires: [join $cut {, }]"
write_db $::env(CUT_DB_OUT)
