# ============================================================================
# edit.tcl : netlist patch, placement and reroute of the routed top
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/query.tcl
source $flow_dir/clock_report.tcl
source $::env(ECO_DIR)/edit_procs.tcl
source flow/lib/open_ring.tcl

set timing_corners   $closing_corners
set clock_tree_built 1
read_kit_libs
read_macro_libs
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every cell of the start is recorded with its place and status, so that
# only new cells are placed and the figures below count against the start.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [is_fill $inst] [$inst isDoNotTouch]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# New registers first, so that the new cells can read their outputs.
foreach entry $eco_registers {
  lassign $entry name master data clock
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "new register $name: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  dict set new_registers [$inst getName] $clock
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pair $pins {
    lassign $pair pin reference
    attach [$inst findITerm $pin] [net_of $reference]
  }
}

foreach entry $eco_registers {
  lassign $entry name master data clock
  attach [[find_inst $name] findITerm D] [net_of $data]
}

foreach entry $eco_rewires {
  lassign $entry target pin reference
  if {$target eq "port"} {
    rewire_port $pin [net_of $reference]
  } else {
    set inst [find_inst $target]
    if {$inst eq "NULL"} {
      error "rewire: no instance $target"
    }
    attach [$inst findITerm $pin] [net_of $reference]
  }
}

foreach name $eco_removed {
  remove_register [find_inst $name]
}

set removed_cells [sweep_dead_logic]
puts "patch: [llength $eco_registers] registers and [llength $eco_cells] cells added,\
  [llength $eco_rewires] pins rewired, [llength $removed_cells] cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells that share its
# nets, in a few rounds so that new cells in a row follow one another.
seed_places 8

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new registers
# ----------------------------------------------------------------------------
# A new register hangs on the clock leaf net and scan enable net of the
# nearest register of the same clock source and region, and is stitched into
# that register's chain right behind it.
map_regions $block [east_units $block]
set chains [trace_chains]
dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  set neighbour [nearest_register $inst $clock $chains]
  attach [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  attach [$inst findITerm SE]  [[$neighbour findITerm SE] getNet]
  set chains [stitch_behind $inst $neighbour $chains]
}
report_chains $chains $level_dir/reports/edit.chains.txt
set open [check_connections]
if {[llength $open]} {
  error "patch: open inputs [lrange $open 0 9]"
}

save_stage edit

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Every cell of the start stays locked where it is, and dont_touch, while
# the new cells are legalized, repaired and routed, and takes its own status
# back at the end.
hold_start_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# Repair sizes new cells and adds buffers only.  The pipeline stages and the
# port paths keep their own margins, as in the top's flow.
estimate_parasitics -placement
repair_design
tighten_stages
repair_timing -setup -setup_margin $setup_margin
relax_stages
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin
relax_port_hold
restore_start_places
detailed_placement
check_placement -verbose
prefix_new_cells
save_stage place

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------
# Every net with a new, removed or moved pin loses its wires, and the router
# takes them up again from the incremental global route.
set rerouted [touched_nets $start_cells]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $level_dir/reports/eco.congestion.rpt
detailed_route -output_drc $level_dir/reports/eco_route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# New loads on start nets can slow a start path that had little slack, and
# only extraction shows it, so the routed repair of the top's flow runs
# again with the start held.
tighten_stages
tighten_port_hold
source $::env(ROUTED_REPAIR_HOOK)
relax_port_hold
relax_stages
source $::env(FINISH_ROUTE_HOOK)

# ----------------------------------------------------------------------------
# Wire ring
# ----------------------------------------------------------------------------
# The reroute leaves a ring of wire on one scan enable net (M2), which the
# final stage's routing gate counts as a wiring fault.  The net loses its
# wire and is routed afresh from a new incremental global route.
global_route -start_incremental
open_rings {scan_en_west_tree_0_237_net}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_rings.drc.rpt -verbose 1
source $::env(FINISH_ROUTE_HOOK)
restore_start_places
release_start_cells
prefix_new_cells
save_stage route
set rerouted [touched_nets $start_cells]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
write_eco_figures $level_dir/reports/eco.figures.txt $start_cells $removed_cells $rerouted
write_frozen $level_dir/wmr_eco1.frozen.toml [concat $removed_cells $::removed_registers] [dict keys $new_registers]
