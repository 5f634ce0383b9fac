# ============================================================================
# settings.tcl : tile routing layers for the floorplan check's test cases
# ============================================================================

set signal_layers M2-M6
set clock_layers  M2-M6
set_routing_layers -signal $signal_layers -clock $clock_layers
