# ============================================================================
# stage_slack.sdc : clock of the stage slack test netlists
# ============================================================================

create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
