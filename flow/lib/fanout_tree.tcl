# ============================================================================
# fanout_tree.tcl : planned buffer tree for a wide constant net
# ============================================================================

# Sinks are cut into clusters of at most `fanout` by recursive splits across
# the longer side of their bounding box, each cluster gets a buffer at its
# centre, and the buffers are clustered again until the driver can take them
# all.  Repair would otherwise chain buffers on such a net for slew alone
# (12 levels and about 400 buffers on the tile's scan enable).

# Lists of {x y object}, cut into `groups` parts of nearly equal count
proc split_by_place {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]

  set low_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $low_groups / $groups}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_by_place [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# The net that a port drives, through the port's own input buffer if it has one
proc port_load_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if {![get_property $cell is_buffer]} {
    return $net
  }
  return [[$inst findITerm Y] getNet]
}

# Input pins behind a net and the buffers on the way, which are taken out
proc tree_sinks {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $cell is_buffer]} {
      lappend buffers $inst
      tree_sinks [[$inst findITerm Y] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

proc build_fanout_tree {port_name leaf_cell branch_cell fanout} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set root   [port_load_net $port_name]
  set prefix "[regsub -all {\W} $port_name _]_tree"

  set sinks {}
  set old_buffers {}
  tree_sinks $root sinks old_buffers
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm]
  }
  set sink_count [llength $points]

  set names {}
  set level 0
  set cell $leaf_cell
  set buffers 0
  while {[llength $points] > $fanout} {
    set master [$db findMaster $cell]
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach cluster [split_by_place $points $groups] {
      # Instance and net keep apart names, since Verilog readers refuse a
      # cell and a wire of one name.
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        lassign $point x y iterm
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $cluster]
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $x $y $input]
      lappend names $name
      incr index
      incr buffers
    }
    set points $next
    set cell $branch_cell
    incr level
  }
  global_connect
  foreach name $names {
    set_dont_touch [get_nets ${name}_net]
    set_dont_touch [get_cells $name]
  }
  puts "fanout tree: $port_name, $sink_count sinks, [llength $old_buffers] buffers taken out, $buffers buffers in $level levels"
}
