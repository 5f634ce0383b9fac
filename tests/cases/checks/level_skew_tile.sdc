# ============================================================================
# level_skew_tile.sdc : functional constraints, one tile's clock 60% slow
# ============================================================================
# The cells of u_tile3 take 60% more delay on clock paths, early and late, so
# its registers arrive over 100 ps after the others and the skew must fail.
# The checked constraints (FLAT_BASE_SDC) are read first.

source $::env(FLAT_BASE_SDC)

set_timing_derate -clock -cell_delay -early 1.60 [get_cells u_tile3/*]
set_timing_derate -clock -cell_delay -late  1.60 [get_cells u_tile3/*]
