# ============================================================================
# abstract.tcl : LEF abstract and netlist of a routed block
# ============================================================================

source flow/lib/setup.tcl

set clock_tree_built 1
load_stage $::env(VIEW_SOURCE)

file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
write_verilog -remove_cells [concat $fill_cells $tap_cell] $level_dir/views/$level.v
