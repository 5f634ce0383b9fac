# ============================================================================
# flat_timing_period.sdc : functional constraints, clk_core 200 ps short
# ============================================================================
# Every clk_core path loses 200 ps of setup slack, so setup at SS must fail.
# The checked constraints (FLAT_BASE_SDC) are read first.

source $::env(FLAT_BASE_SDC)

create_clock -name clk_core -period [expr {[get_property [get_clocks clk_core] period] - 200}] [get_ports clk_core]
