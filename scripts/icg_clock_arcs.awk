# ============================================================================
# icg_clock_arcs.awk : clock gate arcs of the kit without conditions
# ============================================================================

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their
# clock-to-GCLK arcs.  Under the shift mode's case analysis the timer then
# propagates the gated clocks otherwise than sign-off does, by up to 6 ps at
# the tile, so the condition is dropped from those arcs alone.  Pulse-width
# checks and power keep theirs.
/^[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{/ {
  timing = 1
  depth = 0
  combinational = 0
}

timing {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if ($0 ~ /timing_type : combinational/) {
    combinational = 1
  }
  if (combinational && $0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/) {
    print ""
    next
  }
  if (depth <= 0) {
    timing = 0
  }
}

{ print }
