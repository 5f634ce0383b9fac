# ============================================================================
# abstract.tcl : LEF abstract of a placed or routed block
# ============================================================================

source flow/lib/setup.tcl

set source_stage $::env(VIEW_SOURCE)
load_stage $source_stage

file mkdir $level_dir/views
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
write_verilog $level_dir/views/$level.v
