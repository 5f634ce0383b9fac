# ============================================================================
# eco_settings.tcl : repair settings of a speed-grade ECO
# ============================================================================

# Sourced by a speed-grade ECO before its first repair.  At 625 ps repair
# priced 1% of the period at 2.7% of area and stopped with the stages short
# of their targets, while the tile had room: a higher price for the period
# lets it go on.
set_opt_config -area_per_period 10
