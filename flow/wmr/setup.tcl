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

# Each corner reads the tile's view of that corner.  The SRAMs' typical view
# serves every corner, and the constraints derate it by 10%.
proc read_macro_libs {} {
  foreach corner $::timing_corners {
    set option [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach master $::sram_masters {
      read_liberty {*}$option $::platform/lib/NLDM/$master.lib
    }
    set view $::env(TILE_VIEWS)/wmr_tile_$corner.lib
    if {[file exists $view]} {
      read_liberty {*}$option $view
    }
  }
}

# Kit views first, since the first Liberty read sets the time unit and the
# SRAMs' views are in ns.
proc load_top {stage} {
  read_kit_libs
  read_macro_libs
  read_db $::level_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The tiles stand port_rows rows above the core edge, so that the rows under
# them, beyond the 1.08 um tap halo, take the tiles' scan port buffers.  The
# region widths are those of the fixed outline, derived in the specification
# from the first full pass at 62% utilization.  Macros sit on a common
# multiple of the site width and the M4 and M5 pitches, so that their pins
# lie on tracks.
set west_width         71.712
set east_width         32.400
set site_width         0.054
set row_height         0.270
set macro_grid         0.432
set tile_track_grid    0.192
set port_rows          8
set m5_track_offset    0.012
set m5_track_pitch     0.048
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

# M5 straps, a VSS and VDD pair every pitch.  The north strip's trunk rows
# keep m5_strap_clearance from each pair, and from each other within
# trunk_row_reach in height.
set m5_strap_width     0.120
set m5_strap_spacing   0.072
set m5_strap_pitch     2.700
set m5_strap_offset    0.300
set m5_strap_clearance 0.100
set trunk_row_reach    1.200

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

# Scan enable trees below the regions' trunk buffers
set fanout_leaf_cell   BUFx4f_ASAP7_75t_R
set fanout_branch_cell BUFx6f_ASAP7_75t_R
set fanout_limit       20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk buffers stand in the north strip from the floorplan on, and the
# regions' register trees are built in LVT below them.  The trees behind
# clock gates are built first, so that the regions' trees can wait for them.  Clock wires are
# estimated on M5, where they are routed, not at the platform's 51 ohm/um.
set clock_branch_buffer BUFx16f_ASAP7_75t_L
set clock_tile_buffer   BUFx8_ASAP7_75t_L
set clock_region_buffer BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tile_delay_buffer   BUFx2_ASAP7_75t_R
set tile_delay_stages   8
set clock_wire_layer    M5
set clock_max_skew      30
set sram_clock_pin      clk
set sram_clock_buffer   BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, with a margin for
# the difference between the flow's parasitics and extraction.  With 5 ps of
# hold margin, sign-off still read -2.9 ps on the scan inputs of the tiles.
set closing_corners {SS FF}
set setup_margin    5
set hold_margin     10

# Pipeline stages keep 35 ps of setup slack after routing.  During repair
# their registers' clock pins carry the SDC's 20 ps of setup uncertainty
# plus that margin, and the reports after repair see the SDC's own.  The
# routed top of run 10 left one falloff stage (s37) at 29.0 ps.
set stage_margin           35
set sdc_setup_uncertainty  20

proc stage_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet u_*] {
    set name [get_full_name $cell]
    if {![regexp {^u_(falloff|video_in|video_out)\.(.*\.)?s[0-9]+_} $name]} continue
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tighten_stages {} {
  set_clock_uncertainty -setup [expr {$::sdc_setup_uncertainty + $::stage_margin}] [stage_clock_pins]
}

proc relax_stages {} {
  unset_clock_uncertainty -setup [stage_clock_pins]
}

# Hold repair sees the video, scan and register port inputs with their
# minimum input delay lowered by port_hold_margin, since with the common
# margin alone sign-off read 3.7 ps at FF on scan_in[129] (run 12) and 4.7 ps
# on vin_data[21] (run 15).  The SDC's own delays come back after each repair.
set port_hold_margin 15

proc port_hold_groups {} {
  set cfg_scan_in [get_ports "scan_in\[$::cfg_chain\]"]
  list $::core_side [concat $::core_scan_in [get_ports {vin_*}]] \
       $::cfg_side [concat $cfg_scan_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]]
}

# Outputs on clk_core may take a hold margin of their own
set port_output_hold_margin 0

proc port_output_hold_ports {} {
  concat [get_ports {vout_*}] $::core_scan_out
}

proc tighten_port_hold {} {
  foreach {side ports} [port_hold_groups] {
    set_input_delay {*}$side -min [expr {-$::port_hold_margin}] $ports
  }
  if {$::port_output_hold_margin > 0} {
    set_output_delay {*}$::core_side -min $::port_output_hold_margin [port_output_hold_ports]
  }
}

proc relax_port_hold {} {
  foreach {side ports} [port_hold_groups] {
    set_input_delay {*}$side -min 0 $ports
  }
  if {$::port_output_hold_margin > 0} {
    set_output_delay {*}$::core_side -min 0 [port_output_hold_ports]
  }
}

# Settings that the repairs of every stage add to set_opt_config
set level_opt_config {}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Settings of a level
# ----------------------------------------------------------------------------
# A level built on these scripts with other constraints names its own
# settings in LEVEL_SETTINGS.
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}
