# ============================================================================
# setup.tcl : top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Timing and layers
# ----------------------------------------------------------------------------
set timing_corners {SS}
set test_enables   {scan_en}
set signal_layers  M2-M7
set clock_layers   M4-M7

# SLVT is held to 28% of the cells, so repair uses RVT and LVT alone and the
# synthesized share is the most there can be.
lappend layout_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
# The tile's views come from its own flow (TILE_VIEWS), the SRAMs' from the
# platform, which has a typical view of each.
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

proc read_macro_lefs {} {
  foreach master $::sram_masters {
    read_lef $::platform/lef/$master.lef
  }
  read_lef $::env(TILE_VIEWS)/wmr_tile.lef
}

proc read_macro_libs {} {
  foreach master $::sram_masters {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
  foreach corner $::timing_corners {
    set view $::env(TILE_VIEWS)/wmr_tile_$corner.lib
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Each region is sized from its own cells, for 62% utilization after routing
# and 15% growth from synthesis to routing.  Macros sit on a common multiple
# of the site width and the M4 and M5 pitches, so that their pins lie on
# tracks.
set target_utilization 0.62
set layout_growth      1.15
set site_width         0.054
set row_height         0.270
set macro_grid         0.432
set core_margin        2.160
set channel_width      4.320
set strip_height       8.100
set halo_x             2.160
set halo_y             1.080
set column_gap         10.800

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# Bumps of each rail on a 50 um grid, VSS offset from VDD by 25 um in x and y
set bump_pitch    50.0
set bump_pad      16.0
set bump_origins  {VDD 25.0 VSS 50.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set chain_limit 500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.68
set max_fanout    24
