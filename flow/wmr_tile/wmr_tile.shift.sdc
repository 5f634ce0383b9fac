# ============================================================================
# wmr_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# The scan enable is left free, so that its paths to every scan flop and
# clock gate test enable are timed at the test clock.  Shift and capture
# paths are then both timed in this mode.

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
# The functional budgets stay as they are, since hold between tiles does not
# change with the period.
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 380 [get_ports {west_*}]
set_input_delay  {*}$outside -min 20  [get_ports {west_*}]
set_output_delay {*}$outside -max 380 [get_ports {east_*}]
set_output_delay {*}$outside -min -12 [get_ports {east_*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs and outputs reach the top's scan pins, whose budget is 2.5 ns.
set_input_delay  {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 20   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min -12  [get_ports {scan_out*}]
