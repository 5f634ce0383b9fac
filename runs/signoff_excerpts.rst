================================================================================
Sign-off Report Excerpts
================================================================================

1. Tile, whole run S4 (run 9)
================================================================================

The lines below are the check verdicts of the tile's whole run, as the
sign-off command printed them, with its notes left out except for the drop.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  crossings    2 of 2 items passed, 120 s
    PASS  equiv        5 of 5 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        30 of 30 items passed, 178 s
    PASS  corners      11 of 11 items passed, 179 s
    PASS  rtl          5 of 5 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  routing      6 of 6 items passed, 270 s
    PASS  bench        13 of 13 items passed, 302 s
    PASS  exceptions   3 of 3 items passed, 666 s
    PASS  constrained  19 of 19 items passed, 666 s
    PASS  clocks       10 of 10 items passed, 666 s
    PASS  sdc          20 of 20 items passed, 667 s
    PASS  drc          3 of 3 items passed, 705 s
    PASS  gatesim      20 of 20 items passed, 713 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  power        3 of 3 items passed, 857 s
    PASS  ir           2 of 2 items passed, 922 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wmr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drop items of the same run read::

    drop/VDD: 0.24486 % (at most 0.5), 1.71 mV at clkbuf_leaf_52_clk_core (38.934, 174.69)
    drop/VSS: 0.20643 % (at most 0.5), 1.45 mV at _41327_ (22.977, 50.22)

2. Top, whole run S7 (run 12)
================================================================================

The check verdicts of the top's last whole run, with one bump point a strap,
are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  crossings    5 of 5 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  bench        14 of 14 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  electrical   13 of 13 items passed, 429 s
    PASS  macros       19 of 19 items passed, 437 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  corners      11 of 11 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 728 s
    PASS  gatesim      20 of 20 items passed, 860 s
    PASS  rtl          7 of 7 items passed, 990 s
    PASS  routing      6 of 6 items passed, 992 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  lvs          7 of 7 items passed, 1164 s
    PASS  exceptions   3 of 3 items passed, 1253 s
    PASS  clocks       16 of 16 items passed, 1254 s
    PASS  constrained  19 of 19 items passed, 1255 s
    PASS  sdc          21 of 21 items passed, 1256 s
    FAIL  ir           1 of 2 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 2064 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wmr (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its slack, clock and drop items at SS read::

    setup/func/SS: 0.021171 ns (at least 0), u_flatten.u_segment.unit_y[3]$_DFF_P_/QN to u_flatten.u_segment.offset[32]$_DFFE_PP_/D
    hold/func/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    hold/shift/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    port_skew/func/SS/clk_core: 0.028849 ns (at most 0.03365), u_sched.r3_t0[16]$_DFF_P_/CLK at 0.3722, mean 0.3434; 0 of 181 port registers over
    drop/VDD: 1.6156 % (at most 2.5), 11.3 mV at u_flatten.u_points_0.u_macro (10.52, 203.904)
    drop/VSS: 2.5071 % (at most 2.5), 17.6 mV at u_sched.g_bank[0].g_word[0].u_sram.u_macro (10.52, 22.944)

3. Top, whole run S8 (run 12)
================================================================================

The check verdicts of the top's whole run with the bump pads fed along
their straps are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  crossings    5 of 5 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  bench        14 of 14 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  macros       19 of 19 items passed, 304 s
    PASS  corners      11 of 11 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  gatesim      20 of 20 items passed, 724 s
    PASS  power        4 of 4 items passed, 915 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  rtl          7 of 7 items passed, 1026 s
    PASS  lvs          7 of 7 items passed, 1138 s
    PASS  exceptions   3 of 3 items passed, 1154 s
    PASS  constrained  19 of 19 items passed, 1154 s
    PASS  clocks       16 of 16 items passed, 1154 s
    PASS  sdc          21 of 21 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 1955 s
    PASS  drc          3 of 3 items passed, 2570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wmr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slack, clock and drop items read::

    setup/func/SS: 0.021171 ns (at least 0), u_flatten.u_segment.unit_y[3]$_DFF_P_/QN to u_flatten.u_segment.offset[32]$_DFFE_PP_/D
    hold/func/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    setup/shift/SS: 0.34748 ns (at least 0), u_regs.held_wdata[5]$_DFFE_PP_/QN to u_regs.access_wdata[5]$_DFFE_PP_/D
    hold/shift/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    port_skew/func/SS/clk_core: 0.028849 ns (at most 0.03365), u_sched.r3_t0[16]$_DFF_P_/CLK at 0.3722, mean 0.3434; 0 of 181 port registers over
    drop/VDD: 1.2874 % (at most 2.5), 9.01 mV at u_flatten.u_points_0.u_macro (10.52, 203.904)
    drop/VSS: 1.8167 % (at most 2.5), 12.7 mV at u_flatten.u_points_0.u_macro (10.52, 203.52)

4. Tile and top, whole runs S9 and S10 (make signoff at 1006215)
================================================================================

The verdict and record lines of both runs, and the top's slack, clock and
drop items, are given below.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S10's items::

    drop/VDD: 1.2874 % (at most 2.5), 9.01 mV at u_flatten.u_points_0.u_macro (10.52, 203.904)
    drop/VSS: 1.8167 % (at most 2.5), 12.7 mV at u_flatten.u_points_0.u_macro (10.52, 203.52)
    setup/func/SS: 0.021171 ns (at least 0), u_flatten.u_segment.unit_y[3]$_DFF_P_/QN to u_flatten.u_segment.offset[32]$_DFFE_PP_/D
    hold/func/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    setup/shift/SS: 0.34748 ns (at least 0), u_regs.held_wdata[5]$_DFFE_PP_/QN to u_regs.access_wdata[5]$_DFFE_PP_/D
    hold/shift/FF: 0.003715 ns (at least 0), scan_in[129] to u_video_in.s0_data[9]$_DFF_P_/SI
    port_skew/func/SS/clk_core: 0.028849 ns (at most 0.03365), u_sched.r3_t0[16]$_DFF_P_/CLK at 0.3722, mean 0.3434; 0 of 181 port registers over

5. Tile and top, whole runs S17 and S18 (make signoff at e813aed)
================================================================================

The verdict and record lines of both runs, and the top's slack, clock and
drop items, are given below.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S18's items::

    setup/func/SS: 0.022546 ns (at least 0), u_flatten.u_segment.u_divider_x.checking$_SDFFE_PP0P_/QN to u_flatten.u_segment.u_divider_x.remainder[27]$_DFFE_PP_/D
    hold/func/FF: 0.009464 ns (at least 0), u_sched.request_address[1][1]$_DFF_P_/QN to u_sched.g_bank[1].g_word[1].u_sram.u_macro/addr_in[1]
    setup/shift/SS: 0.33367 ns (at least 0), u_regs.held_addr[8]$_DFFE_PP_/QN to u_regs.access_addr[8]$_DFFE_PP_/D
    hold/shift/FF: 0.009464 ns (at least 0), u_sched.request_address[1][1]$_DFF_P_/QN to u_sched.g_bank[1].g_word[1].u_sram.u_macro/addr_in[1]
    port_skew/func/SS/clk_core: 0.028265 ns (at most 0.03365), u_sched.g_bank[1].g_word[1].u_sram.rdata[10]$_DFF_P_/CLK at 0.3763, mean 0.348; 0 of 181 port registers over
    drop/VDD: 1.6193 % (at most 2.5), 11.3 mV at u_falloff.g_lane[0].u_lane.u_curve.u_macro (472.468, 23.328)
    drop/VSS: 1.8217 % (at most 2.5), 12.8 mV at u_flatten.u_points_0.u_macro (10.52, 203.52)
    mutants/all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants/control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

6. Release runs S19 and S20 (make release on the build of S17 and S18)
================================================================================

::

    PASS  faults       5 of 5 items passed, 329 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       9 of 9 items passed, 800 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wmr: 31 passed; not applicable: frozen, antenna, rebuilt

7. Both releases, make signoff S34 to S36 and release run S37 (at 9a1b265)
================================================================================

The main verdict lines of the tile (S34), the top (S35) and the ECO (S36)
from one ``make signoff`` in an empty build folder, with the run times
left out::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS wmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS wmr_eco1: 32 passed; not applicable: antenna, faults

S36's items::

    setup/func/SS: 0.022546 ns (at least 0), u_flatten.u_segment.u_divider_x.checking$_SDFFE_PP0P_/QN to u_flatten.u_segment.u_divider_x.remainder[27]$_DFFE_PP_/D
    hold/func/FF: 0.009474 ns (at least 0), u_sched.request_address[1][1]$_DFF_P_/QN to u_sched.g_bank[1].g_word[1].u_sram.u_macro/addr_in[1]
    drop/VSS: 1.8219 % (at most 2.5), 12.8 mV at u_flatten.u_points_0.u_macro (10.52, 203.52)
    cells_added: 388 (at most 450)
    cells_removed: 186 (at most 250)
    cells_moved: 0 (at most 0)
    nets_rerouted: 1900 (at most 2000)
    mutants/all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants/control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The ECO's release run S37 (``signoff run signoff/wmr_eco1.toml
--release``)::

    PASS  faults       9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS wmr_eco1: 33 passed; not applicable: antenna


8. Release 1.2: tile S38, S40 and S42, top S41 and S44
================================================================================

The grade tile's release run S40 (``signoff run signoff/wmr_tile_1600.toml
--release``), on S38's build::

    PASS  goals        8 of 8 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS wmr_tile_1600: 31 passed; not applicable: macros, antenna, levels

S40's items::

    setup/func/SS: 0.043405 ns (at least 0), g_eval[2].u_eval.g_level[6].g_column[2].g_bits.g_stage6.s6_sum[1]$_DFF_P_/QN to g_eval[2].u_eval.s7_sq[17]$_DFF_P_/D
    hold/func/FF: 0.011913 ns (at least 0), u_ctrl.s1_spine_data[71]$_DFF_P_/QN to g_eval[8].u_eval.s3_past_end[29]$_DFF_P_/SI
    hold/shift/FF: 0.011913 ns (at least 0), u_ctrl.s1_spine_data[71]$_DFF_P_/QN to g_eval[8].u_eval.s3_past_end[29]$_DFF_P_/SI
    drop/VDD: 0.27357 % (at most 0.5), 1.92 mV at clkbuf_leaf_52_clk_core (38.934, 174.69)
    drop/VSS: 0.22257 % (at most 0.5), 1.56 mV at _41327_ (22.977, 50.22)
    die_area_um2/min: 8767.4 (at least 8750)
    die_area_um2/max: 8767.4 (at most 8768)
    cells_added: 273 (at most 950)
    cells_removed: 0 (at most 200)
    cells_resized: 2301 (at most 8000)
    cells_moved: 28 (at most 3000)
    nets_rerouted: 938 (at most 9000)
    utilisation_pct: 67.908 (at most 69)
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    grade_tile_cells_slvt: the command exited with 2 and printed 'wmr_tile: SLVT share'
    grade_tile_outline_wider: the command exited with 2 and printed 'FAIL  outline'
    grade_tile_rows_blocked: the command exited with 2 and printed 'FAIL  utilization'
    grade_tile_period_short: the command exited with 2 and printed 'stage slack: FAIL'
    ports: 0 changes
    pins: 0 changes
    pin_order: 0 changes
    outline: 0 changes
    placement: 0 changes
    clock_tree: 0 changes
    listed: 0 frozen.except names that match no change

The grade top's recording run S41 (``signoff run signoff/wmr_1600.toml --record``), after the port clock step::

    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS wmr_1600: 31 passed; not applicable: antenna, faults, record

S41's items::

    setup/func/SS: 0.010406 ns (at least 0), u_flatten.u_homography.window_select[3]$_DFFE_PP_/QN to u_flatten.u_homography.acc[2][18]$_DFFE_PP_/D
    hold/func/FF: 4.4e-05 ns (at least 0), scan_in[90] to u_tile5/scan_in[10]
    hold/shift/FF: 4.4e-05 ns (at least 0), scan_in[90] to u_tile5/scan_in[10]
    port_skew/func/SS/clk_core: 0.027919 ns (at most 0.03125), u_sched.g_bank[0].g_word[1].u_sram.rdata[6]$_DFF_P_/CLK at 0.3728, mean 0.3448; 0 of 179 port registers over
    port_skew/func/FF/clk_core: 0.022106 ns (at most 0.03125), u_falloff.g_lane[3].u_lane.s27_active$_SDFF_PP0_/CLK at 0.1923, mean 0.2144; 0 of 179 port registers over
    drop/VDD: 1.7353 % (at most 2.5), 12.1 mV at u_falloff.g_lane[0].u_lane.u_curve.u_macro (472.468, 23.328)
    drop/VSS: 1.9577 % (at most 2.5), 13.7 mV at u_flatten.u_points_0.u_macro (10.52, 203.52)
    bench_max_latency_cycles: 51 (at most 56)
    latency_spread_cycles: 0 (at most 0)
    bench_pixel_rate_mpps: 1600 (at least 1280)
    die_area_um2/min: 1.0853e+05 (at least 1.083e+05)
    die_area_um2/max: 1.0853e+05 (at most 1.0853e+05)
    die_aspect_ratio/min: 2.1149 (at least 1.8)
    die_aspect_ratio/max: 2.1149 (at most 2.3)
    cell_area_um2: 8910.5 (at most 8969)
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    ports: 0 changes
    pins: 0 changes
    pin_order: 0 changes
    outline: 0 changes
    placement: 0 changes
    layer/V7: 0 changes
    layer/M8: 0 changes
    layer/V8: 0 changes
    layer/M9: 0 changes
    listed: 0 frozen.except names that match no change
    wmr_tile: build/signoff/wmr_tile_1600/report.json says PASS

The grade tile's release run S42, on S38's build at 9976c49, with the scan
shift and latency faults::

    PASS  faults       6 of 6 items passed, 54 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile_1600: 31 passed; not applicable: macros, antenna, levels

    tile16_chain_skip: the command exited with 2 and printed 'problems in the chain trace of wmr_tile'
    tile16_lag_valid_bypassed: the command exited with 2 and printed 'LATENCY FAIL wmr_tile'

The grade top's release run S44 (``signoff run signoff/wmr_1600.toml
--release``), on S41's build at a9556b1::

    PASS  faults       9 of 9 items passed, 538 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wmr_1600: 33 passed; not applicable: antenna

    grade_tile_cells_slvt: the command exited with 2 and printed 'wmr: SLVT share'
    grade_sof_unqualified: the command exited with 2 and printed 'vout_sof unknown'
    grade_top_period_short: the command exited with 2 and printed 'stage slack: FAIL'
    grade_sram_turned: the command exited with 2 and printed 'FAIL  macro orientation'
    grade_alpha_unplaced: the command exited with 2 and printed 'not placed in a stage, such as u_falloff.g_lane[0].u_lane.held[0]'
    grade_tile_spef_cut: the command exited with 2 and printed 'drivers of loaded nets without full parasitics'
    top16_lag_valid_bypassed: the command exited with 2 and printed 'LATENCY FAIL wmr:'
    top16_chain_open: the command exited with 2 and printed 'has no driver'
    grade_tile3_clock_slow: the command exited with 2 and printed 'level skew SS: FAIL'

9. Release 1.1 rebuilt, S51 and S52, and CI's layout steps planted, S53 to S55
================================================================================

The tile's whole run S51 (``signoff run signoff/wmr_tile.toml -j 8``) on
this machine's build::

    PASS  routing      6 of 6 items passed, 354 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wmr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release 1.1's release run S52 (``signoff run signoff/wmr_eco1.toml
--release -j 8``) on the ECO rebuilt at b6d3b2f, whose edit stage routes
the ringed scan enable net afresh::

    PASS  frozen       7 of 7 items passed, 285 s
    PASS  routing      6 of 6 items passed, 1028 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 353 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wmr_eco1: 33 passed; not applicable: antenna

CI's three new layout steps, each with one net's routing taken out of the
level's final DEF in a scratch copy of the build (S53, S54, S55)::

    FAIL  routing      5 of 6 items passed, 240 s
            fail opens: 1 of 36613 signal nets open: _00001_ (u_ctrl.s1_spine_slot[0]$_DFF_P_/QN on M1 at 38.837 4.896 um does not reach _31041_/A)
    SIGNOFF FAIL wmr_tile_1600 (not signed off): 6 passed; failed: routing; not applicable: macros; ...

    FAIL  routing      5 of 6 items passed, 408 s
            fail opens: 1 of 60858 signal nets open: _000001_ (u_regs.cfg_rdata[0]$_DFFE_PP_/QN on M1 at 66.085 176.076 um does not reach _046169_/A)
    SIGNOFF FAIL wmr_1600 (not signed off): 7 passed; failed: routing; ...

    FAIL  routing      5 of 6 items passed, 504 s
            fail opens: 1 of 60904 signal nets open: _000001_ (u_regs.cfg_rdata[0]$_DFFE_PP_/QN on M1 at 66.377 175.536 um does not reach _045758_/A)
    SIGNOFF FAIL wmr_eco1 (not signed off): 7 passed; failed: routing; ...

The final stages' routing gate, first on release 1.1's ECO before its ring
was routed afresh (a0aac1f), then on the rebuilt ECO (b6d3b2f), then in
``make route-gate-selftest``::

    route gate: FAIL (final of wmr_eco1: router_violations 0, wiring_faults 1, and signoff/pending has no row route_faults_wmr_eco1)
    route gate: pass (final of wmr_eco1: router_violations 0, wiring_faults 0)

    ok    route gate cut wmr_tile: expected FAIL; got route gate: FAIL (final of wmr_tile: router_violations 3, wiring_faults 3, and signoff/pending has no row route_faults_wmr_tile)
    ok    route gate cut_listed wmr_tile: expected open; got route gate: open (final of wmr_tile: router_violations 3, wiring_faults 3, listed in tests/cases/route_gate/pending_listed as route_faults_wmr_tile)
    ok    route gate clean_listed wmr_tile: expected FAIL; got route gate: FAIL (final of wmr_tile: nothing fails, but tests/cases/route_gate/pending_listed still lists route_faults_wmr_tile)
    ok    route gate clean wmr_tile: expected pass; got route gate: pass (final of wmr_tile: router_violations 0, wiring_faults 0)
    ok    route gate cut wmr: expected FAIL; got route gate: FAIL (final of wmr: router_violations 3, wiring_faults 3, and signoff/pending has no row route_faults_wmr)
