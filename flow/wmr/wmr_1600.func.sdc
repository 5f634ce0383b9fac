# ============================================================================
# wmr_1600.func.sdc : top-level constraints, functional mode, 1.6 GHz grade
# ============================================================================
# Times in ps, capacitances in fF.
#
# The top's functional constraints of releases 1.0 and 1.1, with clk_core at
# 625 ps (specification, 1.6 GHz grade).  Port budgets keep their absolute
# values, and the clock-domain and reset bounds stay one clk_core cycle.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 625 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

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

set core_side [at_mean_arrival clk_core]
set cfg_side  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# Video in and out (clk_core)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_side -max 270 [get_ports {vin_*}]
set_input_delay  {*}$core_side -min 0   [get_ports {vin_*}]
set_output_delay {*}$core_side -max 300 [get_ports {vout_*}]
set_output_delay {*}$core_side -min 0   [get_ports {vout_*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains stay idle in functional mode, but their ports keep the video
# budgets so that no port goes unconstrained.  The first top chain, after the
# tiles' chains, holds the clk_cfg registers, so its ports count from clk_cfg.
set cfg_chain [llength [get_pins u_tile*/scan_in*]]
set cfg_names [list "scan_in\[$cfg_chain\]" "scan_out\[$cfg_chain\]"]
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  if {$name in $cfg_names} continue
  if {[string match scan_in* $name]} {
    lappend core_scan_in $port
  } else {
    lappend core_scan_out $port
  }
}

set_input_delay  {*}$core_side -max 270  $core_scan_in
set_input_delay  {*}$core_side -min 0    $core_scan_in
set_output_delay {*}$core_side -max 300  $core_scan_out
set_output_delay {*}$core_side -min 0    $core_scan_out
set_input_delay  {*}$cfg_side  -max 270  [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay  {*}$cfg_side  -min 0    [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_side  -max 300  [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_side  -min 0    [get_ports "scan_out\[$cfg_chain\]"]

# ----------------------------------------------------------------------------
# Register port (clk_cfg)
# ----------------------------------------------------------------------------
set_input_delay  {*}$cfg_side -max 2500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_side -min 0    [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_side -max 2500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_side -min 0    [get_ports {cfg_ack cfg_rdata*}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The request and the acknowledge each pass a two-register synchronizer.  The
# held address, write data and read data are captured only behind the
# synchronized handshake, two or more cycles of the capturing clock after
# they were launched, so each crossing is bounded to one clk_core cycle and
# its hold check, which would compare unrelated edges, is dropped.
set cfg_to_core [get_pins {u_regs.u_request_sync.sync_first*/D u_regs.access_*/D}]
set core_to_cfg [get_pins {u_regs.u_ack_sync.sync_first*/D u_regs.cfg_rdata*/D}]

# clk_cfg to clk_core: request synchronizer and held request words
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_to_core
# clk_cfg to clk_core: captured cycles after launch, no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_core

# clk_core to clk_cfg: acknowledge synchronizer and read data
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_cfg
# clk_core to clk_cfg: captured cycles after launch, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $core_to_cfg

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous inputs that reach only the first register of
# their own domain's reset synchronizer.  They get a nominal 100 ps outside,
# and the bound below limits their path to that register.  Their delays
# count from the clock edge itself, not from the tree's mean arrival,
# because the bound ignores clock latency at both ends.
set_input_delay -clock clk_core -max 100 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0   [get_ports rst_core_n]
set_input_delay -clock clk_cfg  -max 100 [get_ports rst_cfg_n]
set_input_delay -clock clk_cfg  -min 0   [get_ports rst_cfg_n]

# rst_core_n: bounded to one clk_core cycle into its synchronizer
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_core_reset.sync_first*/D]
# rst_core_n: asynchronous, no hold relation to any clock
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n: bounded like rst_core_n into its synchronizer
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_pins u_cfg_reset.sync_first*/D]
# rst_cfg_n: asynchronous, no hold relation to any clock
set_false_path -hold -from [get_ports rst_cfg_n]
