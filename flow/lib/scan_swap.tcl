# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

# DFFHQNxN and SDFHxN have the same clock, data and output pins, so each flop
# is rebuilt under its own name with the scan master, its nets joined again,
# and its scan enable tied to the test enable port.  The scan inputs are
# joined when the chains are stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm [lindex $test_enables 0]]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block [$enable_port getName]]
  $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name   [$inst getName]
  set master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend joined [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $joined {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
}
global_connect

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: [llength $flops] flops now scan flops, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops have no scan twin"
}
