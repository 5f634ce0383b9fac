# ============================================================================
# handoff_spef.tcl : hand-off parasitics and netlist of a routed level
# ============================================================================

set design  $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance.  They take the
# platform's via figures, which setRC.tcl gives in kOhm, so that each net
# carries its vias' share of the resistance.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The rules hold a single process corner, so one extraction serves the slow,
# typical and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Cells without signal pins (fill, taps) stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $out_dir
write_spef $out_dir/$design.spef
write_verilog -remove_cells $physical $out_dir/$design.v
puts "handoff spef: $design from $::env(HANDOFF_DEF)"
