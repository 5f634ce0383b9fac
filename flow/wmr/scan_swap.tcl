# ============================================================================
# scan_swap.tcl : replace the flip-flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm [lindex $test_enables 0]] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQN and SDFH share clock, data and the inverted output, so the twin takes
# the old connections as they are.  Any other register has no scan twin here
# and stops the run, because it would leave a hole in a chain.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9]"
}
puts "scan swap: $swapped flip-flops"
