# ============================================================================
# flat_timing_period.sdc : functional constraints, clk_core 200 ps short
# ============================================================================
# Every clk_core path loses 200 ps of setup slack, so setup at SS must fail.

source flow/wmr/wmr.func.sdc

create_clock -name clk_core -period 473 [get_ports clk_core]
