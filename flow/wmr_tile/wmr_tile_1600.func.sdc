# ============================================================================
# wmr_tile_1600.func.sdc : tile constraints, functional mode, 1.6 GHz grade
# ============================================================================
# Times in ps, capacitances in fF.
#
# The tile's functional constraints of release 1.0, with clk_core at 625 ps
# (specification, 1.6 GHz grade) and the chain budget taken from the
# outside share, so that the tile keeps its own 273 ps a port path.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 625 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The timing views are written without drivers, because the clock port's
# driver would otherwise be counted into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# West and east chain ports
# ----------------------------------------------------------------------------
# Every chain port is registered inside the tile, so a path between two tiles
# runs from one tile's east output register across the channel to the next
# tile's west input register.  Of the 625 ps cycle, 20 ps are setup
# uncertainty.  With 332 ps outside each port, a tile keeps each port path
# within 625 - 20 - 332 = 273 ps, as in release 1.0.  The joined path then
# takes at most 273 + 273 + 10 (channel, at most 10 um of M4 or M6) = 556 ps,
# and the 49 ps left over cover the difference in clock arrival between two
# tiles, which the flat check judges on the joined paths.  For hold, each
# side assumes at least 20 ps from the other (an output path keeps 20 ps,
# that is an output -min of 8 - 20 = -12 ps).
set chain_inputs  [get_ports {west_*}]
set chain_outputs [get_ports {east_*}]
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 332 $chain_inputs
set_input_delay  {*}$outside -min 20  $chain_inputs
set_output_delay {*}$outside -max 332 $chain_outputs
set_output_delay {*}$outside -min -12 $chain_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains stay idle in functional mode, but their ports keep the chain
# ports' budget so that no port goes unconstrained.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 332 $scan_inputs
set_input_delay  {*}$outside -min 20  $scan_inputs
set_output_delay {*}$outside -max 332 $scan_outputs
set_output_delay {*}$outside -min -12 $scan_outputs
