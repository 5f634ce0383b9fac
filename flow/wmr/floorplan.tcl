# ============================================================================
# floorplan.tcl : scan swap, outline, macros, channels, pins and taps
# ============================================================================

source flow/lib/setup.tcl
source $flow_dir/query.tcl

read_kit_lefs
read_macro_lefs
read_kit_libs
read_macro_libs
read_verilog $level_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc microns {units} {
  expr {double($units) / $::dbu}
}

# Rounds up (or down) to a multiple of grid, in microns.
proc grid_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc grid_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped before the outline is sized, so that the regions count the scan
# flops' area.
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros by kind
# ----------------------------------------------------------------------------
set tiles [tile_chain $block]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set segment_srams {}
set point_srams   {}
set curve_srams   {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend segment_srams $inst }
    fakeram7_128x64 { lappend point_srams $inst }
    fakeram7_256x32 { lappend curve_srams $inst }
  }
}
foreach {kind list count} [list segment $segment_srams 6 point $point_srams 2 curve $curve_srams 4] {
  if {[llength $list] != $count} {
    error "floorplan: [llength $list] $kind SRAMs, $count expected"
  }
}
proc by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}
set segment_srams [by_name $segment_srams]
set point_srams   [by_name $point_srams]
set curve_srams   [by_name $curve_srams]

# ----------------------------------------------------------------------------
# Region sizes
# ----------------------------------------------------------------------------
# The region widths are the fixed outline's, and every cell joins the region
# of its unit for the trunks' leaves below.
set east [east_units $block]
map_regions $block $east

# The region widths are the fixed outline's.  Each must still hold its SRAM
# columns with their halos and a few sites of logic beside them.
set sram_width  [microns [[[lindex $segment_srams 0] getMaster] getWidth]]
set curve_width [microns [[[lindex $curve_srams 0] getMaster] getWidth]]
set west_floor  [expr {2 * $sram_width + $column_gap + 2 * $halo_x + 10.0}]
set east_floor  [expr {$curve_width + 2 * $halo_x + 10.0}]
foreach {region width floor} [list west $west_width $west_floor east $east_width $east_floor] {
  if {$width < $floor} {
    error [format "floorplan: %s region %.3f um, its SRAMs need %.3f um" $region $width $floor]
  }
  if {abs($width - [grid_up $width $macro_grid]) > 1e-6} {
    error [format "floorplan: %s region %.3f um is off the %.3f um macro grid" $region $width $macro_grid]
  }
}

set tile_pitch [grid_up [expr {$tile_width + $channel_width}] $macro_grid]
set tile_count [llength $tiles]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $west_width + $channel_width + $tile_count * $tile_pitch + $east_width}]
set core_x1 [expr {$core_x0 + [grid_up [expr {$core_x1 - $core_x0}] $macro_grid]}]
# The tiles stand a few rows above the core's south edge, and the rows under
# them take the buffers of the tiles' scan ports.
set tile_y0 [grid_up [expr {$core_y0 + $port_rows * $row_height}] $tile_track_grid]
set core_y1 [expr {$core_y0 + [grid_up [expr {$tile_y0 - $core_y0 + $tile_height + $strip_height}] $row_height]}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

puts [format "floorplan: west %.3f um, east %.3f um, die %.3f x %.3f um" $west_width $east_width $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# West to east in chain order, all R0, above the rows of port buffers.  The
# tile's pins lie on its own M4 and M6 tracks, so its origin takes a common
# multiple of both pitches (0.192 um) to keep them on the top's tracks.
set tile_x0 [expr {$core_x0 + $west_width + $channel_width}]
set index 0
foreach tile $tiles {
  $tile setOrient R0
  $tile setLocation [dbu [expr {$tile_x0 + $index * $tile_pitch}]] [dbu $tile_y0]
  $tile setPlacementStatus FIRM
  incr index
}
set first_tile [lindex $tiles 0]
set last_tile  [lindex $tiles end]
set tile_top   [expr {$tile_y0 + $tile_height}]
set tile_x1    [microns [[$last_tile getBBox] xMax]]

# Height range of a group of tile pins, in microns.
proc pin_span {tile pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$tile getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low  [expr {min($low, [microns [$box yMin]])}]
    set high [expr {max($high, [microns [$box yMax]])}]
  }
  return [list $low $high]
}
set west_span [pin_span $first_tile west_*]
set east_span [pin_span $last_tile east_*]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Each column is split into a south stack on the core edge and a north stack
# under the strip, leaving a gap at the height of the chain for the video
# path.  The split puts the chain's centre deepest inside the gap.
proc place_column {srams x orient chain_y} {
  set heights [lmap inst $srams { expr {[microns [[$inst getMaster] getHeight]] + 2 * $::halo_y} }]
  set best -1e9
  set split 0
  for {set k 0} {$k <= [llength $srams]} {incr k} {
    set south [expr {$::core_y0 + [tcl::mathop::+ 0 {*}[lrange $heights 0 [expr {$k - 1}]]]}]
    set north [expr {$::tile_top - [tcl::mathop::+ 0 {*}[lrange $heights $k end]]}]
    if {$north < $south} continue
    set depth [expr {min($chain_y - $south, $north - $chain_y)}]
    if {$depth > $best} {
      set best $depth
      set split $k
    }
  }
  set y [expr {$::core_y0}]
  foreach inst [lrange $srams 0 [expr {$split - 1}]] {
    set y_place [grid_up [expr {$y + ($y > $::core_y0 ? $::halo_y : 0)}] $::macro_grid]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y_place]
    $inst setPlacementStatus FIRM
    set y [expr {$y_place + [microns [[$inst getMaster] getHeight]] + $::halo_y}]
  }
  set y [expr {$::tile_top - $::halo_y}]
  foreach inst [lreverse [lrange $srams $split end]] {
    set height [microns [[$inst getMaster] getHeight]]
    set y_place [grid_down [expr {$y - $height}] $::macro_grid]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y_place]
    $inst setPlacementStatus FIRM
    set y [expr {$y_place - 2 * $::halo_y}]
  }
}

# West region: two columns on the west edge, pins facing east (MY).  Each
# column holds one bank of the segment table and one control point SRAM.
set chain_y [expr {([lindex $west_span 0] + [lindex $west_span 1]) / 2}]
set half [expr {[llength $segment_srams] / 2}]
set column_1 [concat [lrange $segment_srams 0 [expr {$half - 1}]] [lindex $point_srams 0]]
set column_2 [concat [lrange $segment_srams $half end] [lindex $point_srams 1]]
place_column $column_1 $core_x0 MY $chain_y
place_column $column_2 [grid_up [expr {$core_x0 + $sram_width + $column_gap}] $macro_grid] MY $chain_y

# East region: one column on the east edge, pins facing west (R0).
set chain_y [expr {([lindex $east_span 0] + [lindex $east_span 1]) / 2}]
place_column $curve_srams [grid_down [expr {$core_x1 - $curve_width}] $macro_grid] R0 $chain_y

# ----------------------------------------------------------------------------
# Channels and north strip
# ----------------------------------------------------------------------------
# Channels carry only wires: they lose their rows and become hard placement
# blockages.  The strip loses its rows too and gets back one short row for
# each trunk buffer below, exactly as wide as the buffer and its tap, so no
# other cell can land there.
proc cut_rows_by {x0 y0 x1 y1} {
  set site_units [dbu $::site_width]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0]} continue
    if {[$box xMin] >= [dbu $x1] || [$box xMax] <= [dbu $x0]} continue
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    set left  [expr {([dbu $x0] - [$box xMin]) / $site_units}]
    set right [expr {([$box xMax] - [dbu $x1]) / $site_units}]
    if {$left >= 20} {
      odb::dbRow_create $::block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $site_units
    }
    if {$right >= 20} {
      set start [expr {[$box xMax] - $right * $site_units}]
      odb::dbRow_create $::block ${name}_e $site $start [$box yMin] $orient HORIZONTAL $right $site_units
    }
  }
}

set channels [list [expr {$core_x0 + $west_width}]]
foreach tile $tiles {
  lappend channels [microns [[$tile getBBox] xMin]] [microns [[$tile getBBox] xMax]]
}
lappend channels [expr {$tile_x1 + $channel_width}]
foreach {x0 x1} $channels {
  cut_rows_by $x0 $core_y0 $x1 $tile_top
  odb::dbBlockage_create $block [dbu $x0] [dbu $core_y0] [dbu $x1] [dbu $tile_top]
}

# The scan enable trunk takes the strip's middle row and the clock trunk a
# row eight below it, nearer the tiles' pins.  Each keeps its row's
# orientation, so that the rails still alternate.
set strip_rows [expr {int(round(($core_y1 - $tile_top) / $row_height))}]
set strip_y [expr {$core_y1 - ($strip_rows / 2 + 1) * $row_height}]
set clock_y [expr {$strip_y - 8 * $row_height}]
set strip_orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $strip_y]} {
    set strip_orient [$row getOrient]
  }
}
cut_rows_by $core_x0 $tile_top $core_x1 $core_y1

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# Each trunk buffer gets a short row of its own in the strip, exactly as
# wide as the buffer and its tap, so no other cell can land there.
set db [ord::get_db]
set tap_master [$db findMaster $tap_cell]

# The grid gives each trunk row local M5 stripes, which reach about a micron
# above and below it.  A row that ends within reach of an M5 strap pair, or
# lies beside a trunk row of another height within that reach, gets a sliver of
# such a stripe, which breaks the V5 enclosure rule.  Each row therefore
# takes the nearest place, west or east by whole sites, that keeps clear of
# both.
set trunk_rows {}

proc row_is_clear {x y width} {
  set low  [expr {$::m5_strap_offset - $::m5_strap_width / 2 - $::m5_strap_clearance}]
  set high [expr {$::m5_strap_offset + $::m5_strap_spacing + 1.5 * $::m5_strap_width + $::m5_strap_clearance}]
  set start [expr {fmod($x - $::core_x0, $::m5_strap_pitch)}]
  set end   [expr {$start + $width}]
  foreach shift {-1 0 1} {
    if {$start < $high + $shift * $::m5_strap_pitch && $end > $low + $shift * $::m5_strap_pitch} {
      return 0
    }
  }
  foreach row $::trunk_rows {
    lassign $row other_x0 other_x1 other_y
    if {abs($other_y - $y) > $::trunk_row_reach} continue
    set gap [expr {abs($other_y - $y) < 0.01 ? $::site_width : $::m5_strap_clearance + $::m5_strap_width}]
    if {$x < $other_x1 + $gap - 1e-6 && $x + $width > $other_x0 - $gap + 1e-6} {
      return 0
    }
  }
  return 1
}

proc clear_place {x y width} {
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
      if {[row_is_clear $candidate $y $width]} {
        lappend ::trunk_rows [list $candidate [expr {$candidate + $width}] $y]
        return $candidate
      }
    }
  }
  error "floorplan: no clear place for a trunk row near $x um"
}

proc trunk_buffer {name cell x y input output} {
  set master [$::db findMaster $cell]
  set site_units [dbu $::site_width]
  set x [expr {$::core_x0 + [grid_down [expr {$x - $::core_x0}] $::site_width]}]
  set tap_sites [expr {[$::tap_master getWidth] / $site_units}]
  set sites [expr {$tap_sites + [$master getWidth] / $site_units}]
  set x [clear_place $x $y [expr {$sites * $::site_width}]]
  set site [[lindex [$::block getRows] 0] getSite]
  odb::dbRow_create $::block ${name}_row $site [dbu $x] [dbu $y] $::strip_orient HORIZONTAL $sites $site_units

  set tap [odb::dbInst_create $::block $::tap_master ${name}_tap]
  $tap setOrient $::strip_orient
  $tap setLocation [dbu $x] [dbu $y]
  $tap setPlacementStatus FIRM

  set inst [odb::dbInst_create $::block $master $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setOrient $::strip_orient
  $inst setLocation [expr {[dbu $x] + $tap_sites * $site_units}] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# Leaf net of a trunk for a load: a tile's own, else its region's.  SRAMs,
# which have no region of their own, go by their place.
proc region_leaf {leaf_nets inst} {
  if {[dict exists $leaf_nets [$inst getName]]} {
    return [dict get $leaf_nets [$inst getName]]
  }
  if {[[$inst getMaster] isBlock]} {
    set x [lindex [$inst getLocation] 0]
    return [dict get $leaf_nets [expr {$x > [dbu $::tile_x0] ? "east" : "west"}]]
  }
  dict get $leaf_nets [region_of $inst]
}

set region_centres [list west [expr {$core_x0 + $west_width / 2}] east [expr {$core_x1 - $east_width / 2}]]

# ----------------------------------------------------------------------------
# Scan enable trunk
# ----------------------------------------------------------------------------
# A root buffer at the centre pin drives one buffer above each tile's
# scan_en pin and one over each region.  The regions' trees are built after
# the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
set trunk [odb::dbNet_create $block scan_en_trunk]
trunk_buffer scan_en_root BUFx12f_ASAP7_75t_R [expr {($core_x0 + $core_x1) / 2 + 4}] $strip_y $scan_enable $trunk

set leaf_nets {}
set index 0
foreach tile $tiles {
  set net [odb::dbNet_create $block scan_en_tile$index]
  set pin_x [microns [[[$tile findITerm scan_en] getBBox] xMin]]
  trunk_buffer scan_en_tile${index}_buffer BUFx4f_ASAP7_75t_R [expr {$pin_x - 1.0}] $strip_y $trunk $net
  dict set leaf_nets [$tile getName] $net
  incr index
}
foreach {region x} $region_centres {
  set net [odb::dbNet_create $block scan_en_$region]
  trunk_buffer scan_en_${region}_buffer BUFx12f_ASAP7_75t_R $x $strip_y $trunk $net
  dict set leaf_nets $region $net
}

foreach iterm $loads {
  set net [region_leaf $leaf_nets [$iterm getInst]]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# clk_core enters at the centre of the north edge.  The trunk is a balanced
# binary tree along the strip: each of its ten leaves is a buffer straight
# above a tile's clock pin or over a region, the leaves are grouped by place
# in twos and threes under branch buffers, and the branches are paired up to
# the root.  Every leaf is then the same number of buffers and about the
# same length of wire from the pin, where one long trunk net would clock the
# end tiles well after the middle ones.  The regions' register trees grow
# from their leaves in the clock tree stage.  clk_cfg keeps its own tree.
set clock_port [[$block findBTerm clk_core] getNet]
set loads [$clock_port getITerms]

set leaves {}
set leaf_nets {}
set index 0
foreach tile $tiles {
  set x [expr {[microns [[[$tile findITerm clk_core] getBBox] xMin]] - 1.0}]
  lappend leaves [list $x clk_core_tile${index} $clock_tile_buffer [$tile getName]]
  incr index
}
foreach {region x} $region_centres {
  lappend leaves [list $x clk_core_$region $clock_region_buffer $region]
}
set leaves [lsort -real -index 0 $leaves]

# A tile's leaf is followed by a chain of delay buffers to the west of it in
# the same row, whose output drives the tile's pin.  The clock tree stage
# moves the pin to the stage whose arrival, with the tile's own insertion
# delay, meets the mean arrival at the top's registers, and removes the
# stages beyond it.
proc tile_delay_chain {name x y net} {
  set master [$::db findMaster $::tile_delay_buffer]
  set pitch [expr {[microns [expr {[$master getWidth] + [$::tap_master getWidth]}]] + $::site_width}]
  for {set stage 1} {$stage <= $::tile_delay_stages} {incr stage} {
    set output [odb::dbNet_create $::block ${name}_delay${stage}_net]
    set buffer [trunk_buffer ${name}_delay$stage $::tile_delay_buffer [expr {$x - $pitch}] $y $net $output]
    set x [expr {[microns [lindex [$buffer getLocation] 0]] - [microns [$::tap_master getWidth]]}]
    set net $output
  }
  return $net
}

# Builds the tree over leaves, sorted by x, whose buffers stand level rows
# above the trunk row; returns the input pin of its top buffer.
set branch_count 0
proc trunk_tree {leaves level} {
  set y [expr {$::clock_y + 2 * $level * $::row_height}]
  if {$level == 0} {
    lassign [lindex $leaves 0] x name cell key
    set net [odb::dbNet_create $::block $name]
    set buffer [trunk_buffer ${name}_buffer $cell $x $y NULL $net]
    if {[string match clk_core_tile* $name]} {
      set row_x [expr {[microns [lindex [$buffer getLocation] 0]] - [microns [$::tap_master getWidth]]}]
      set net [tile_delay_chain $name $row_x $y $net]
    }
    dict set ::leaf_nets $key $net
    return [list $x [$buffer findITerm A]]
  }
  if {[llength $leaves] <= 3 && $level == 1} {
    set groups [lmap leaf $leaves { list $leaf }]
  } else {
    set half [expr {([llength $leaves] + 1) / 2}]
    set groups [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]]
  }
  set children [lmap group $groups { trunk_tree $group [expr {$level - 1}] }]
  set x [expr {[tcl::mathop::+ {*}[lmap child $children { lindex $child 0 }]] / [llength $children]}]
  set name clk_core_branch$::branch_count
  incr ::branch_count
  set net [odb::dbNet_create $::block ${name}_net]
  set buffer [trunk_buffer $name $::clock_branch_buffer $x $y NULL $net]
  foreach child $children {
    [lindex $child 1] connect $net
  }
  return [list $x [$buffer findITerm A]]
}

# Leaves at level 0, branches of two or three leaves at level 1, and pairs
# above them up to the root
set levels [expr {1 + int(ceil(log(ceil([llength $leaves] / 3.0)) / log(2)))}]
lassign [trunk_tree $leaves $levels] root_x root_input
$root_input connect $clock_port
set root [$root_input getInst]
puts [format "clock trunk: %d leaves, %d levels of branches, root at %.1f um" [llength $leaves] $levels $root_x]

foreach iterm $loads {
  if {[$iterm getInst] eq $root} continue
  set net [region_leaf $leaf_nets [$iterm getInst]]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports {pattern} {
  lmap bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }
}

# Pins placed by hand stand on an M5 track, wholly inside the die.
proc edge_pin {name x edge} {
  set x [expr {$::m5_track_offset + round(($x - $::m5_track_offset) / $::m5_track_pitch) * $::m5_track_pitch}]
  set y [expr {$edge eq "north" ? $::die_y1 - 0.2 : 0.2}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4}
}

# Clock and scan enable at the centre of the north edge
set centre [expr {$die_x1 / 2}]
edge_pin clk_core [expr {$centre - 1.0}] north
edge_pin scan_en  [expr {$centre + 1.0}] north

# Scan pins of the tiles, straight below the tile pin they join
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "scan_en"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set x [microns [[$iterm getBBox] xMin]]
      edge_pin [$bterm getName] [expr {$x + 0.012}] south
    }
  }
}

# Scan pins of the top chains, in pairs below their region
set plan [scan_plan $block]
foreach {region x0 x1} [list west $core_x0 [expr {$core_x0 + $west_width}] east [expr {$core_x1 - $east_width}] $core_x1] {
  set bits {}
  dict for {group entry} $plan {
    if {[string match $region,* $group]} {
      set bits [concat $bits [dict get $entry bits]]
    }
  }
  set step [expr {($x1 - $x0) / max(1, [llength $bits])}]
  set x [expr {$x0 + $step / 2}]
  foreach bit $bits {
    edge_pin "scan_in\[$bit\]"  [expr {$x - 0.48}] south
    edge_pin "scan_out\[$bit\]" [expr {$x + 0.48}] south
    set x [expr {$x + $step}]
  }
}
dict for {group entry} $plan {
  puts "scan plan: $group [dict get $entry flops] flip-flops on chains [dict get $entry bits]"
}

# Video at the height of the chain, register port over the west region
set_io_pin_constraint -pin_names [ports vin_*] -region "left:[join $west_span -]"
set_io_pin_constraint -pin_names [ports vout_*] -region "right:[join $east_span -]"
set_io_pin_constraint -pin_names [concat [ports cfg_*] clk_cfg rst_cfg_n rst_core_n] \
  -region "top:[expr {$core_x0 + 2}]-[expr {$core_x0 + $west_width - 2}]"
place_pins -hor_layers M4 -ver_layers M5

report_design_area
write_db $level_dir/floorplan.odb
