# ============================================================================
# cts.tcl : register trees below the trunk, SRAM clocks and repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source $flow_dir/query.tcl
source $flow_dir/clock_report.tcl

set timing_corners $closing_corners
load_top place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_port_buffers 1 -close_reachable 1 {*}$level_opt_config


# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that load and read them.  Their pins leave the
# clock until the register trees stand.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  [$inst findITerm $sram_clock_pin] disconnect
  lappend srams $inst
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Trees grow from behind each clock gate and from the clk_cfg port first,
# then from the regions' trunk leaves, so that the regions' trees take the
# gates' branches as they stand and balance against them.  The trunk and
# the tiles' leaves stay as the floorplan placed them.
proc driven_by_gates {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set gated_nets [driven_by_gates]
set cfg_net [[[$block findBTerm clk_cfg] getNet] getName]
puts "clock tree: [llength $gated_nets] nets behind clock gates"

clock_tree_synthesis \
  -clk_nets [concat $gated_nets $cfg_net] \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 0] \
  -max_skew $clock_max_skew \
  -no_inverters

clock_tree_synthesis \
  -clk_nets {clk_core_west clk_core_east} \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 0] \
  -max_skew $clock_max_skew \
  -no_inverters

# ----------------------------------------------------------------------------
# SRAM clocks onto the register trees
# ----------------------------------------------------------------------------
# Each SRAM joins the nearest leaf net of its region's free-running tree,
# found from the trunk buffer through buffers alone, so no clock gate comes
# between.
proc free_leaf_nets {root_name} {
  set leaves {}
  set queue [list [$::block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach region {west east} {
  dict set leaves $region [free_leaf_nets clk_core_$region]
}
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set region [expr {[lindex [$sram getLocation] 0] > [[[lindex [tile_chain $block] 0] getBBox] xMin] ? "east" : "west"}]
  set best ""
  set distance 1e18
  foreach net [dict get $leaves $region] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  puts [format "clock tree: %s on %s, %.1f um from its driver" [$sram getName] [$best getName] [expr {double($distance) / $dbu}]]
}

# An SRAM's clock pin loads as much as fifty registers, which would slow the
# edges of the registers that share its leaf, so each gets a buffer of its
# own on that leaf.
set index 0
foreach sram $srams {
  set name [string map {[ \\[ ] \\]} [$sram getName]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$sram_clock_pin] \
    -buffer_name clk_core_sram$index -net_name clk_core_sram${index}_net
  incr index
}

# The strip's rows are exactly as wide as their buffers, so the trunk keeps
# its cells and sizes from here on.
set strip_cells [get_cells {clk_core_tile* clk_core_west_buffer clk_core_east_buffer clk_core_branch* scan_en_root scan_en_*_buffer}]
set_dont_touch $strip_cells

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the constraints
# are read again once the tree stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tiles against the top's registers
# ----------------------------------------------------------------------------
# The regions' trees are evened out first.  Each tile's pin then moves to the
# stage of its delay chain at which the pin's arrival plus the tile's own
# mean insertion delay comes nearest the mean arrival at the top's
# registers, at the slow corner, and the later stages are removed.
source $::env(CLOCK_BALANCE_HOOK)
estimate_parasitics -placement

set top_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk_core] SS]]
lassign [tile_insertion SS] early late
set insertion [expr {($early + $late) / 2}]
foreach tile [get_cells -filter "ref_name == wmr_tile" *] {
  set name [get_full_name $tile]
  set pin [[$block findInst $name] findITerm clk_core]
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  set chain {}
  set inst $leaf
  while {[string match clk_core_tile*_delay* [$inst getName]]} {
    set chain [linsert $chain 0 $inst]
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [$inst getInst]
  }
  set chain [linsert $chain 0 $inst]
  set best 0
  set gap 1e9
  for {set stage 0} {$stage < [llength $chain]} {incr stage} {
    set output [get_pins [[lindex $chain $stage] getName]/Y]
    set offset [expr {[pin_arrival $output SS] + $insertion - $top_mean}]
    if {abs($offset) < $gap} {
      set gap [expr {abs($offset)}]
      set best $stage
      set best_offset $offset
    }
  }
  $pin disconnect
  $pin connect [[[lindex $chain $best] findITerm Y] getNet]
  # The removed stages take their taps and rows along, so that no other cell
  # can land in the strip.
  foreach inst [lrange $chain [expr {$best + 1}] end] {
    set stage_name [$inst getName]
    set net [[$inst findITerm Y] getNet]
    unset_dont_touch [get_cells $stage_name]
    odb::dbInst_destroy $inst
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
    unset_dont_touch [get_cells ${stage_name}_tap]
    odb::dbInst_destroy [$block findInst ${stage_name}_tap]
    foreach row [$block getRows] {
      if {[$row getName] eq "${stage_name}_row"} {
        odb::dbRow_destroy $row
      }
    }
  }
  puts [format "clock tree: %s on delay stage %d of %d, %.1f ps from the top's mean" \
    $name $best [expr {[llength $chain] - 1}] $best_offset]
}
estimate_parasitics -placement
report_stage cts_tree [report_clock_balance $level_dir/reports/cts_tree]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
tighten_stages
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
relax_stages
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin
relax_port_hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts [report_clock_balance $level_dir/reports/cts]
save_stage cts
