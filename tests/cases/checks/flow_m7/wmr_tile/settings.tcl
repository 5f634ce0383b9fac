# ============================================================================
# settings.tcl : tile routing layers above M6, for the floorplan check's test cases
# ============================================================================

set signal_layers M2-M7
set clock_layers  M2-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
