# ============================================================================
# picture.tcl : small picture of the placed top level
# ============================================================================

source flow/lib/setup.tcl

read_kit_lefs
read_macro_lefs
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, since wires and the grid hide the regions at
# this size.  Below about two pixels a row the viewer leaves cells out.
save_image -width 3000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
