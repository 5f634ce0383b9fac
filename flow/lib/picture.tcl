# ============================================================================
# picture.tcl : picture of a routed block's wiring
# ============================================================================

# Heat maps stay empty in a session without a window (GUI-0066), so the
# picture shows the routed signal and clock wires, whose density stands for
# the congestion, over the cells.
source flow/lib/setup.tcl

read_kit_lefs
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
