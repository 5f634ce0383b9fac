# ============================================================================
# handoff_sdc.tcl : resolved constraints of one mode and corner
# ============================================================================

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The hand-off netlist and SPEF at one corner, with the macros by their
# Liberty, as the sign-off session of that corner reads them.  Each corner
# gets its own file, because the register nearest the mean clock arrival,
# which the port budgets refer to, differs between corners.
foreach lib [concat $::env(LIBS_$corner) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC is read as it stands, drivers included, with the tree
# built, so that every port budget resolves to a reference register of the
# routed clock tree.  The written file then needs neither the SDC's helper
# nor this session's variables.
set clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $result]
write_sdc -no_timestamp -digits 6 $result
puts "handoff sdc: $design [file tail $::env(HANDOFF_MODE_SDC)] at $corner to $result"
