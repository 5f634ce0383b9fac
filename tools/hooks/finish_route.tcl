# ============================================================================
# finish_route.tcl : mends markers and opens wire rings after an ECO route
# ============================================================================

# Sourced by the ECO's edit step after the routed repair.  A net that gains
# a pin on a routed tree can come back from the router as a ring of wire,
# which check_wiring counts as a fault, and finish_route opens it.
set remaining [finish_route]
if {$remaining > 0} {
  puts "finish route: $remaining markers remain"
}
