# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ============================================================================

# The flops are cut into as many columns of equal count as there are scan
# inputs, west to east.  Each chain runs north through the west half of its
# column and south through the east half, from scan_in[c] to scan_out[c] on
# the south edge.  SDFH has only an inverted output, so the chain inverts at
# every flop.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

set chain_count [llength [ports_in_order scan_in*]]
set flop_count  [llength $flops]
set chain_size  [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_size > $chain_limit} {
  error "scan stitch: $flop_count flops need [expr {($flop_count + $chain_limit - 1) / $chain_limit}] chains of at most $chain_limit, the design has $chain_count"
}

# Net on a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance's output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set by_x [lsort -integer -index 0 $flops]
for {set c 0} {$c < $chain_count} {incr c} {
  set column [lrange $by_x [expr {$c * $chain_size}] [expr {($c + 1) * $chain_size - 1}]]
  set half   [expr {[llength $column] / 2}]
  set north  [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set south  [lsort -integer -decreasing -index 1 [lrange $column $half end]]

  set net [port_net "scan_in\[$c\]"]
  foreach flop [concat $north $south] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The scan output was tied low until now; its tie cell goes with it.
  set out [[ord::get_db_block] findBTerm "scan_out\[$c\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied ne "NULL"} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan stitch: chain $c, [llength $column] flops"
}
