# ============================================================================
# clock_balance.tcl : skew repair of a built clock tree
# ============================================================================

# Sourced by the top's clock tree stage, with clock_max_skew set.  The
# router evens out the leaves of the regions' trees.
repair_clock_tree -max_skew $clock_max_skew -judge_by skew
