# ============================================================================
# clock_report.tcl : clock arrival at top and tile registers
# ============================================================================

# Insertion delay inside the tile at one corner, {early late} in ps, from the
# min and max clock tree paths of its view at the sharpest input slew
proc tile_insertion {corner} {
  set stream [open $::env(TILE_VIEWS)/wmr_tile_$corner.lib]
  set text [read $stream]
  close $stream
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\[^)\]*\\) \\x7b\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "tile view $corner: no ${kind}_clock_tree_path"
    }
    lappend insertion $value
  }
  return $insertion
}

# Arrival midway between early and late at a pin, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Writes, for each corner, the spread of the top's registers, of the tiles'
# clock pins and of the tiles' registers (pin plus the tile's insertion), and
# the skew across both, to OUT.clock_balance.txt; returns the figures.
proc report_clock_balance {out} {
  set stream [open $out.clock_balance.txt w]
  set figures {}
  dict for {corner pins} [::clock_arrival::sinks clk_core] {
    set top [dict values $pins]
    set tile_pins [lmap tile [get_cells -filter "ref_name == wmr_tile" *] { pin_arrival [get_pins [get_full_name $tile]/clk_core] $corner }]
    lassign [tile_insertion $corner] early late
    set tile_low  [expr {[tcl::mathfunc::min {*}$tile_pins] + $early}]
    set tile_high [expr {[tcl::mathfunc::max {*}$tile_pins] + $late}]
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_pins] / [llength $tile_pins] + ($early + $late) / 2}]
    set top_mean  [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set low  [expr {min([tcl::mathfunc::min {*}$top], $tile_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$top], $tile_high)}]
    puts $stream [format "%-4s top registers %6.1f mean, %6.1f to %6.1f" $corner $top_mean \
      [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    puts $stream [format "%-4s tile pins      %6.1f to %6.1f, insertion %.1f to %.1f" $corner \
      [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins] $early $late]
    puts $stream [format "%-4s tile registers %6.1f mean, %6.1f to %6.1f" $corner $tile_mean $tile_low $tile_high]
    puts $stream [format "%-4s skew across tile and top registers %.1f" $corner [expr {$high - $low}]]
    dict set figures skew_all_${corner}_ps [format %.1f [expr {$high - $low}]]
    dict set figures tile_minus_top_${corner}_ps [format %.1f [expr {$tile_mean - $top_mean}]]
  }
  close $stream
  puts [exec cat $out.clock_balance.txt]
  return $figures
}
