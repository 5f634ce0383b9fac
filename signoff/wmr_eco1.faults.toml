# ============================================================================
# wmr_eco1.faults.toml : faults planted for the ECO top's own checks
# ============================================================================
# Each fault is planted in a copy of the project and its build, and its
# command must pass on a clean copy and fail on the planted one.  Every
# command checks the ECO's layout (TOP_LEVEL=wmr_eco1) with the tile of
# release 1.0.  The built files that a command reads are listed under needs,
# because a large build folder is copied only in part.  For the checks
# across both levels, every database on the way to the parasitics is listed,
# with the tile's timing views that the stages hash: make hashes each
# stage's input to decide whether the parasitics are current, and the ECO
# starts from release 1.0's routed top, so a missing one rebuilds the chain
# from synthesis.

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The tile's SPEF is cut after its first 2,000 nets, as an extraction that
# stopped partway would leave it, so most tile nets lose their parasitics.
[[fault]]
name    = "eco_tile_spef_cut"
build   = "awk '/^\\*D_NET/ { nets++ } nets > 2000 { exit } { print }' build/wmr_tile/spef/wmr_tile.spef > build/wmr_tile/spef/wmr_tile.cut && mv build/wmr_tile/spef/wmr_tile.cut build/wmr_tile/spef/wmr_tile.spef"
command = "make flat-timing TOP_LEVEL=wmr_eco1"
says    = "drivers of loaded nets without full parasitics"
needs   = ["build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/spef/wmr_tile.spef", "build/wmr_tile/spef/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb", "build/wmr/final.odb",
           "build/wmr/final.v", "build/wmr_eco1/synth.v", "build/wmr_eco1/route.odb",
           "build/wmr_eco1/final.odb", "build/wmr_eco1/spef/wmr.spef", "build/wmr_eco1/spef/wmr.v"]
release = true

# The first lane output register loses its name in the ECO's netlist and
# SPEF, so the flat check meets a falloff register that it cannot place in
# a stage, and must fail on it rather than pass over it.
[[fault]]
name    = "eco_alpha_unplaced"
build   = "python3 tests/faults/rename_register.py --register 'u_falloff.g_lane[0].u_lane.alpha[0]' --to 'u_falloff.g_lane[0].u_lane.held[0]' --netlist build/wmr_eco1/spef/wmr.v build/wmr_eco1/spef/wmr.v --spef build/wmr_eco1/spef/wmr.spef build/wmr_eco1/spef/wmr.spef"
command = "make flat-timing TOP_LEVEL=wmr_eco1"
says    = "not placed in a stage, such as u_falloff.g_lane[0].u_lane.held[0]"
needs   = ["build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/spef/wmr_tile.spef", "build/wmr_tile/spef/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb", "build/wmr/final.odb",
           "build/wmr/final.v", "build/wmr_eco1/synth.v", "build/wmr_eco1/route.odb",
           "build/wmr_eco1/final.odb", "build/wmr_eco1/spef/wmr.spef", "build/wmr_eco1/spef/wmr.v"]
release = true

# ----------------------------------------------------------------------------
# Clock skew across tile and top registers
# ----------------------------------------------------------------------------
[[fault]]
name    = "eco_tile3_clock_slow"
patch   = "tests/faults/tile3_clock_slow.patch"
command = "make level-skew TOP_LEVEL=wmr_eco1"
says    = "level skew SS: FAIL"
needs   = ["build/wmr_tile/synth.v", "build/wmr_tile/floorplan.odb", "build/wmr_tile/place.odb",
           "build/wmr_tile/cts.odb", "build/wmr_tile/grt.odb", "build/wmr_tile/route.odb",
           "build/wmr_tile/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib",
           "build/wmr_tile/views/wmr_tile_FF.lib",
           "build/wmr_tile/spef/wmr_tile.spef", "build/wmr_tile/spef/wmr_tile.v",
           "build/wmr/synth.v", "build/wmr/floorplan.odb", "build/wmr/grid.odb", "build/wmr/place.odb",
           "build/wmr/cts.odb", "build/wmr/grt.odb", "build/wmr/route.odb", "build/wmr/final.odb",
           "build/wmr/final.v", "build/wmr_eco1/synth.v", "build/wmr_eco1/route.odb",
           "build/wmr_eco1/final.odb", "build/wmr_eco1/spef/wmr.spef", "build/wmr_eco1/spef/wmr.v"]
release = true

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
[[fault]]
name    = "eco_period_short"
patch   = "tests/faults/top_period_short.patch"
command = "make stage-slack LEVEL=wmr_eco1 STAGE=final"
says    = "stage slack: FAIL"
needs   = ["build/wmr_eco1/final.odb", "build/wmr_tile/views/wmr_tile_SS.lib"]
release = true

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every RVT cell of the routed tile becomes SLVT.  The ECO's top counts the
# eight tiles' cells in, so it goes over 28% with the tile.
[[fault]]
name    = "eco_tile_cells_slvt"
build   = "python3 tests/faults/damage_def.py build/wmr_tile/route.def --threshold R SL"
command = "make slvt-share CHECK_STAGE=route TOP_LEVEL=wmr_eco1"
says    = "wmr: SLVT share"
needs   = ["build/wmr_tile/route.def", "build/wmr_eco1/final.def"]
release = true

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One falloff curve SRAM of the ECO's layout is turned by 180 degrees.
[[fault]]
name    = "eco_sram_turned"
build   = "python3 tests/faults/damage_def.py build/wmr_eco1/final.def --turn 'u_falloff.g_lane[0].u_lane.u_curve.u_macro' S"
command = "make floorplan-check CHECK_STAGE=route TOP_LEVEL=wmr_eco1 CHECK_LEVELS=wmr_eco1"
says    = "FAIL  macro orientation"
needs   = ["build/wmr_eco1/final.def"]
release = true

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The middle top chain of the ECO's netlist skips its middle flip-flop.  The
# chains come from the scan check's last run on this build, which the build
# runs first where there is none.
[[fault]]
name    = "eco_chain_skip"
build   = "{ test -f build/scan/wmr_eco1/chains.json || make scan-shift-top TOP_LEVEL=wmr_eco1; } && python3 tests/scan/break_chain.py --netlist build/wmr_eco1/final.v --chains build/scan/wmr_eco1/chains.json --mode skip --out build/wmr_eco1/final_broken.v && mv build/wmr_eco1/final_broken.v build/wmr_eco1/final.v"
command = "make scan-shift-top TOP_LEVEL=wmr_eco1"
says    = "problems in the chain trace of wmr"
needs   = ["build/wmr_eco1/final.v", "build/wmr_tile/final.v", "build/wmr_tile/place.v",
           "build/scan/wmr_eco1/chains.json"]
release = true

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
# The patched copy's start of frame at stage 50 loses its valid qualifier,
# so vout_sof follows the unreset video delay line.  The copy is damaged
# after make writes it, because the ECO's own patch may touch the same
# lines, and the build fails if the line it damages is not there.
[[fault]]
name    = "eco_sof_unqualified"
build   = "make eco1-src && grep -q 's50_sof   <= s49_valid & ' build/eco1/src/rtl/wmr_video_out.sv && sed -i 's/s50_sof   <= s49_valid & /s50_sof   <= /' build/eco1/src/rtl/wmr_video_out.sv"
command = "make xprop TOP_LEVEL=wmr_eco1"
says    = "vout_sof unknown"
release = true

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The valid register of stage 5 of the video input's lag delay is bypassed
# in the ECO's routed netlist, so the valid bit runs one cycle ahead of its
# data.
[[fault]]
name    = "eco_lag_valid_bypassed"
build   = "python3 tests/latency/bypass_register.py --netlist build/wmr_eco1/final.v --instance 'u_video_in.g_lag[5].stage_valid' --out build/wmr_eco1/final_bypassed.v && mv build/wmr_eco1/final_bypassed.v build/wmr_eco1/final.v"
command = "make latency-top TOP_LEVEL=wmr_eco1"
says    = "LATENCY FAIL wmr:"
needs   = ["build/wmr_eco1/final.v", "build/wmr_tile/final.v"]
release = true
