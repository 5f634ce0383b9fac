# ============================================================================
# floorplan.tcl : floorplan stage, from the synthesized netlist
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/pins.tcl

read_kit_lefs
read_kit_libs
read_verilog $level_dir/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Outline, taps, grid and pins
# ----------------------------------------------------------------------------
source $flow_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db $level_dir/floorplan.odb
