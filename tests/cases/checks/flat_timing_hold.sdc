# ============================================================================
# flat_timing_hold.sdc : functional constraints, 150 ps hold uncertainty
# ============================================================================
# Every clk_core path loses 142 ps of hold slack, so hold at FF must fail.
# The checked constraints (FLAT_BASE_SDC) are read first.

source $::env(FLAT_BASE_SDC)

set_clock_uncertainty -hold 150 [get_clocks clk_core]
