# ============================================================================
# wmr.faults.toml : faults planted for the top's and cross-level checks
# ============================================================================
# Each fault is planted in a copy of the project and its build, and its
# command must pass on a clean copy and fail on the planted one.  The built
# files that a command reads are listed under needs, because a large build
# folder is copied only in part.  For the checks across both levels, every
# database on the way to the parasitics is listed, with the tile's timing
# views that the top's stages hash: make hashes each stage's input to decide
# whether the parasitics are current, so a missing one rebuilds the chain
# from synthesis.

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The tile's SPEF is cut after its first 2,000 nets, as an extraction that
# stopped partway would leave it, so most tile nets lose their parasitics.
[[fault]]
name    = "tile_spef_cut"
build   = "awk '/^\\*D_NET/ { nets++ } nets > 2000 { exit } { print }' build/wmr_tile/spef/wmr_tile.spef > build/wmr_tile/spef/wmr_tile.cut && mv build/wmr_tile/spef/wmr_tile.cut build/wmr_tile/spef/wmr_tile.spef"
command = "make flat-timing"
says    = "drivers of loaded nets without full parasitics"
needs   = ["build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/spef/wmr_tile.spef", "build/wmr_tile/spef/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb", "build/wmr/final.odb",
           "build/wmr/spef/wmr.spef", "build/wmr/spef/wmr.v"]
release = true

# ----------------------------------------------------------------------------
# Clock skew across tile and top registers
# ----------------------------------------------------------------------------
[[fault]]
name    = "tile3_clock_slow"
patch   = "tests/faults/tile3_clock_slow.patch"
command = "make level-skew"
says    = "level skew SS: FAIL"
needs   = ["build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/spef/wmr_tile.spef", "build/wmr_tile/spef/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb", "build/wmr/final.odb",
           "build/wmr/spef/wmr.spef", "build/wmr/spef/wmr.v"]
release = true

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
[[fault]]
name    = "top_period_short"
patch   = "tests/faults/top_period_short.patch"
command = "make stage-slack LEVEL=wmr STAGE=final"
says    = "stage slack: FAIL"
needs   = ["build/wmr/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib"]
release = true

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every RVT cell of the routed tile becomes SLVT.  The top counts the eight
# tiles' cells in, so both levels go over 28%.
[[fault]]
name    = "tile_cells_slvt"
build   = "python3 tests/faults/damage_def.py build/wmr_tile/route.def --threshold R SL"
command = "make slvt-share CHECK_STAGE=route"
says    = "wmr: SLVT share"
needs   = ["build/wmr_tile/route.def", "build/wmr/route.def"]
release = true

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One falloff curve SRAM of the routed top is turned by 180 degrees.
[[fault]]
name    = "sram_turned"
build   = "python3 tests/faults/damage_def.py build/wmr/route.def --turn 'u_falloff.g_lane[0].u_lane.u_curve.u_macro' S"
command = "make floorplan-check CHECK_STAGE=route CHECK_LEVELS=wmr"
says    = "FAIL  macro orientation"
needs   = ["build/wmr/route.def"]
release = true

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The middle top chain skips its middle flip-flop in the routed netlist, so
# the chain is one flip-flop short of the one that placement stitched.  The
# chains come from the scan check's last run on this build, which the build
# runs first where there is none.
[[fault]]
name    = "top_chain_skip"
build   = "{ test -f build/scan/wmr/chains.json || make scan-shift-top; } && python3 tests/scan/break_chain.py --netlist build/wmr/final.v --chains build/scan/wmr/chains.json --mode skip --out build/wmr/final_broken.v && mv build/wmr/final_broken.v build/wmr/final.v"
command = "make scan-shift-top"
says    = "problems in the chain trace of wmr"
needs   = ["build/wmr/final.v", "build/wmr/place.v", "build/wmr_tile/final.v",
           "build/wmr_tile/place.v", "build/scan/wmr/chains.json"]
release = true

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
[[fault]]
name    = "sof_unqualified"
patch   = "tests/faults/sof_unqualified.patch"
command = "make xprop"
says    = "vout_sof unknown"
release = true

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The valid register of stage 5 of the video input's lag delay is bypassed
# in the routed netlist, so the valid bit runs one cycle ahead of its data.
[[fault]]
name    = "top_lag_valid_bypassed"
build   = "python3 tests/latency/bypass_register.py --netlist build/wmr/final.v --instance 'u_video_in.g_lag[5].stage_valid' --out build/wmr/final_bypassed.v && mv build/wmr/final_bypassed.v build/wmr/final.v"
command = "make latency-top"
says    = "LATENCY FAIL wmr:"
needs   = ["build/wmr/final.v", "build/wmr_tile/final.v"]
release = true

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------

# The top's clock is 100 ps short in its functional SDC, so the hand-off
# constraints written from it no longer give the sign-off run's slack.
[[fault]]
name    = "top_handoff_clock_short"
patch   = "tests/faults/top_period_short.patch"
command = "make handoff-check HANDOFF_LEVELS=wmr"
says    = "handoff check wmr: FAIL"
needs   = ["build/wmr/final.odb", "build/wmr/final.def", "build/wmr/final.gds",
           "build/wmr/views/wmr.lef", "build/wmr/views/wmr.v",
           "build/wmr/views/wmr_SS.lib", "build/wmr/views/wmr_TT.lib", "build/wmr/views/wmr_FF.lib",
           "build/wmr/handoff/wmr.spef", "build/wmr/handoff/wmr.v",
           "build/handoff/wmr/wmr.gds", "build/handoff/wmr/wmr.v",
           "build/handoff/wmr/wmr_SS.spef", "build/handoff/wmr/wmr_TT.spef", "build/handoff/wmr/wmr_FF.spef",
           "build/handoff/wmr_tile/wmr_tile.v", "build/handoff/wmr_tile/wmr_tile_SS.lib",
           "build/handoff/wmr_tile/wmr_tile_TT.lib", "build/handoff/wmr_tile/wmr_tile_FF.lib",
           "build/wmr_tile/final.gds", "build/wmr_tile/views/wmr_tile.lef",
           "build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/final.def",
           "build/wmr_tile/views/wmr_tile_SS.lib", "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/handoff/wmr_tile.spef", "build/wmr_tile/handoff/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb",
           "build/handoff/wmr/wmr.lef", "build/handoff/wmr/wmr_SS.lib", "build/handoff/wmr/wmr_TT.lib",
           "build/handoff/wmr/wmr_FF.lib", "build/handoff/wmr_tile/wmr_tile.gds",
           "build/handoff/wmr_tile/wmr_tile_SS.spef", "build/handoff/wmr_tile/wmr_tile_TT.spef",
           "build/handoff/wmr_tile/wmr_tile_FF.spef",
           "build/handoff_kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
           "build/handoff_kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib"]
release = true
