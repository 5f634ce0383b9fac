# ============================================================================
# spef.tcl : parasitics and netlist of a routed level
# ============================================================================

source flow/lib/setup.tcl

set database $::env(SPEF_DB)
set spef_dir $::env(SPEF_DIR)

read_db $database

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The platform's rules hold a single process corner, so this one SPEF serves
# the slow and the fast corner alike.  A short or an open in the routed
# wires stops the extraction, so that no SPEF is handed off for a faulty
# layout.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The netlist is written in the same session as the SPEF, so that the two
# always describe one database even while the level is being rebuilt.
file mkdir $spef_dir
write_spef $spef_dir/$level.spef
write_verilog -remove_cells [concat $fill_cells $tap_cell] $spef_dir/$level.v
puts "spef: $level from $database"
