# ============================================================================
# scan_enable.tcl : scan enable trees below the regions' trunk buffers
# ============================================================================

source flow/lib/fanout_tree.tcl

# Each region's trunk net is cut into clusters of at most fanout_limit scan
# enable pins by place, with a buffer at each cluster's centre, level by
# level until the trunk buffer drives at most fanout_limit cells.
proc build_region_tree {net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::fanout_leaf_cell]
  set root [$block findNet $net_name]
  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm]
  }
  set sinks [llength $points]

  set names {}
  set level 0
  while {[llength $points] > $::fanout_limit} {
    set groups [expr {([llength $points] + $::fanout_limit - 1) / $::fanout_limit}]
    set next {}
    set index 0
    foreach cluster [split_by_place $points $groups] {
      set name "${net_name}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list $x $y [$buffer findITerm A]]
      lappend names $name
      incr index
    }
    set points $next
    set master [[ord::get_db] findMaster $::fanout_branch_cell]
    incr level
  }
  global_connect
  foreach name $names {
    set_dont_touch [get_nets ${name}_net]
    set_dont_touch [get_cells $name]
  }
  puts "scan enable tree: $net_name, $sinks sinks, [llength $names] buffers in $level levels"
}

foreach region {west east} {
  build_region_tree scan_en_$region
}
