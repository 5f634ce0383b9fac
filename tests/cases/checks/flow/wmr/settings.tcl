# ============================================================================
# settings.tcl : top outline and layers for the floorplan check's test cases
# ============================================================================

set margin 2.160
set halo_x 2.160
set halo_y 1.080
set_routing_layers -signal M2-M7 -clock M4-M7
