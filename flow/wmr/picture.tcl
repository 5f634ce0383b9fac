# ============================================================================
# picture.tcl : small picture of the placed top level
# ============================================================================

source flow/lib/setup.tcl

read_kit_lefs
read_macro_lefs
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, since wires and the grid hide the regions at
# this size.
save_image -width 1200 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
