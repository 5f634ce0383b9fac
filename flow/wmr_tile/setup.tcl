# ============================================================================
# setup.tcl : evaluator tile settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is the fixed outline of the specification, derived from the
# first full pass at 68% utilization after routing.
set core_margin        1.08
set die_size           {41.418 211.68}

set chain_pin_layers {M4 M6}
set edge_pin_layer   M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# Rails on M1 and M2, straps on M5 (north to south) and M6 (east to west).
# The M6 straps are the supply pins.
set rail_width       0.018
set m5_strap_width   0.120
set m5_strap_spacing 0.072
set m5_strap_pitch   2.700
set m5_strap_offset  1.350
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.400
set m6_strap_offset  1.350

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set test_enables  {scan_en}
set chain_limit   500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.70
set max_fanout    24

# Scan enable tree, built after timing-driven placement
set fanout_trees       {scan_en}
set fanout_leaf_cell   BUFx4f_ASAP7_75t_R
set fanout_branch_cell BUFx6f_ASAP7_75t_R
set fanout_limit       20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, and the tree is routed on
# M5 at 19, so its estimate takes M5.
set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL}
set clock_max_skew    25

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both.  Setup keeps 40 ps
# in hand, because every pipeline stage must keep 35 ps after routing.  Hold
# keeps 10 ps, because flat timing across both levels reads a block's hold 4
# to 6 ps worse than the block alone.
set closing_corners {SS FF}
set setup_margin    40
set hold_margin     10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_adjustments {}
# Each threshold flavour gets fill of its own implant.
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
