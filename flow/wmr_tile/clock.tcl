# ============================================================================
# clock.tcl : evaluator tile clock tree
# ============================================================================

# The tree is rooted at the clk_core pin on the north edge.  Its skew is
# bounded, so that the tree builder does not trade it for slack, and its
# mean insertion delay is reported for the top's trunk to balance against.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew
