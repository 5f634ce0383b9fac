# ============================================================================
# wmr_tile.faults.toml : faults planted for the tile's own checks
# ============================================================================
# Each fault is planted in a copy of the project and its build, and its
# command must pass on a clean copy and fail on the planted one.  The built
# files that a command reads are listed under needs, because a large build
# folder is copied only in part.

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
[[fault]]
name    = "tile_period_short"
patch   = "tests/faults/tile_period_short.patch"
command = "make stage-slack LEVEL=wmr_tile STAGE=final"
says    = "stage slack: FAIL"
needs   = ["build/wmr_tile/final.odb"]
release = true

# ----------------------------------------------------------------------------
# Utilization and floorplan
# ----------------------------------------------------------------------------
# A placement blockage over the north 5% of the routed tile takes rows away
# from the measure, so the utilization rises above 68%.
[[fault]]
name    = "tile_rows_blocked"
build   = "python3 tests/faults/damage_def.py build/wmr_tile/route.def --block-north 0.05"
command = "make floorplan-check CHECK_STAGE=route CHECK_LEVELS=wmr_tile"
says    = "FAIL  utilization"
needs   = ["build/wmr_tile/route.def"]
release = true

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The first clock gate's test enable is left undriven in the routed
# netlist.  The chains stay whole, so only the shift simulation can fail.
# The chains come from the scan check's last run on this build, which the
# build runs first where there is none.
[[fault]]
name    = "tile_gate_test_enable_open"
build   = "{ test -f build/scan/wmr_tile/chains.json || make scan-shift-tile; } && python3 tests/scan/break_chain.py --netlist build/wmr_tile/final.v --chains build/scan/wmr_tile/chains.json --mode gate --out build/wmr_tile/final_broken.v && mv build/wmr_tile/final_broken.v build/wmr_tile/final.v"
command = "make scan-shift-tile"
says    = "SCAN SHIFT FAIL wmr_tile"
needs   = ["build/wmr_tile/final.v", "build/wmr_tile/place.v"]
release = true

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The lag group's valid register at the west port is bypassed in the routed
# netlist, so the valid bit runs one cycle ahead of its data.
[[fault]]
name    = "tile_lag_valid_bypassed"
build   = "python3 tests/latency/bypass_register.py --netlist build/wmr_tile/final.v --instance u_ctrl.s9_lag_valid --out build/wmr_tile/final_bypassed.v && mv build/wmr_tile/final_bypassed.v build/wmr_tile/final.v"
command = "make latency-tile"
says    = "LATENCY FAIL wmr_tile"
needs   = ["build/wmr_tile/final.v"]
release = true

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------

# The tile's clock is 50 ps short in its functional SDC, so the hand-off
# constraints written from it no longer give the sign-off run's slack.  The
# check compares with the sign-off run in build/signoff, so the release run
# takes a folder of its own.
[[fault]]
name    = "tile_handoff_clock_short"
patch   = "tests/faults/tile_period_short.patch"
command = "make handoff-check HANDOFF_LEVELS=wmr_tile"
says    = "handoff check wmr_tile: FAIL"
needs   = ["build/wmr_tile/final.odb", "build/wmr_tile/final.def", "build/wmr_tile/final.gds",
           "build/wmr_tile/views/wmr_tile.lef", "build/wmr_tile/views/wmr_tile.v",
           "build/wmr_tile/views/wmr_tile_SS.lib", "build/wmr_tile/views/wmr_tile_TT.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/handoff/wmr_tile.spef", "build/wmr_tile/handoff/wmr_tile.v",
           "build/handoff/wmr_tile/wmr_tile.gds", "build/handoff/wmr_tile/wmr_tile.v",
           "build/handoff/wmr_tile/wmr_tile_SS.spef", "build/handoff/wmr_tile/wmr_tile_TT.spef",
           "build/handoff/wmr_tile/wmr_tile_FF.spef",
           "build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/handoff/wmr_tile/wmr_tile_SS.lib", "build/handoff/wmr_tile/wmr_tile_TT.lib",
           "build/handoff/wmr_tile/wmr_tile_FF.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib"]
release = true
