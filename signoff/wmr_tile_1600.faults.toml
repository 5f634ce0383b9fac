# ============================================================================
# wmr_tile_1600.faults.toml : faults planted for the grade tile's own checks
# ============================================================================
# Each fault is planted in a copy of the project and its build, and its
# command must pass on a clean copy and fail on the planted one.  Every
# command checks the 1.6 GHz grade's tile (wmr_tile_1600) at 625 ps.  The
# built files that a command reads are listed under needs, because a large
# build folder is copied only in part.

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
[[fault]]
name    = "grade_tile_period_short"
patch   = "tests/faults/grade_tile_period_short.patch"
command = "make stage-slack LEVEL=wmr_tile_1600 STAGE=final"
says    = "stage slack: FAIL"
needs   = ["build/wmr_tile_1600/final.odb"]
release = true

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
# A placement blockage over the north 5% of the routed tile takes rows away
# from the measure, so the utilization rises above 69%.
[[fault]]
name    = "grade_tile_rows_blocked"
build   = "python3 tests/faults/damage_def.py build/wmr_tile_1600/route.def --block-north 0.05"
command = "make floorplan-check CHECK_STAGE=route CHECK_LEVELS=wmr_tile_1600"
says    = "FAIL  utilization"
needs   = ["build/wmr_tile_1600/route.def", "build/wmr_tile/final.def"]
release = true

# The routed tile's die grows by one placement site to the east, so it no
# longer keeps release 1.0's outline.  The build fails if the DEF does not
# hold that outline to begin with.
[[fault]]
name    = "grade_tile_outline_wider"
build   = "grep -q '^DIEAREA ( 0 0 ) ( 41418 211680 ) ;' build/wmr_tile_1600/route.def && sed -i 's/^DIEAREA ( 0 0 ) ( 41418 211680 ) ;/DIEAREA ( 0 0 ) ( 41472 211680 ) ;/' build/wmr_tile_1600/route.def"
command = "make floorplan-check CHECK_STAGE=route CHECK_LEVELS=wmr_tile_1600"
says    = "FAIL  outline"
needs   = ["build/wmr_tile_1600/route.def", "build/wmr_tile/final.def"]
release = true

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every RVT cell of the routed tile becomes SLVT, which takes the tile alone
# over 28%.
[[fault]]
name    = "grade_tile_cells_slvt"
build   = "python3 tests/faults/damage_def.py build/wmr_tile_1600/route.def --threshold R SL"
command = "make slvt-share CHECK_STAGE=route CHECK_LEVELS=wmr_tile_1600"
says    = "wmr_tile: SLVT share"
needs   = ["build/wmr_tile_1600/route.def"]
release = true

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The middle chain of the grade's routed tile skips its middle flip-flop.
# The ECO keeps release 1.0's chains, so the trace compares the lengths
# with release 1.0's placement log.  The chains come from the scan check's
# last run on this build, which the build runs first where there is none.
[[fault]]
name    = "tile16_chain_skip"
build   = "{ test -f build/scan/wmr_tile_1600/chains.json || make scan-shift-tile TILE_LEVEL=wmr_tile_1600; } && python3 tests/scan/break_chain.py --netlist build/wmr_tile_1600/final.v --chains build/scan/wmr_tile_1600/chains.json --mode skip --out build/wmr_tile_1600/final_broken.v && mv build/wmr_tile_1600/final_broken.v build/wmr_tile_1600/final.v"
command = "make scan-shift-tile TILE_LEVEL=wmr_tile_1600"
says    = "problems in the chain trace of wmr_tile"
needs   = ["build/wmr_tile_1600/final.v", "build/wmr_tile/logs/place.log", "build/wmr_tile/place.v",
           "build/scan/wmr_tile_1600/chains.json"]
release = true

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The lag group's valid register at the west port is bypassed in the
# grade's routed netlist, so the valid bit runs one cycle ahead of its data.
[[fault]]
name    = "tile16_lag_valid_bypassed"
build   = "python3 tests/latency/bypass_register.py --netlist build/wmr_tile_1600/final.v --instance u_ctrl.s9_lag_valid --out build/wmr_tile_1600/final_bypassed.v && mv build/wmr_tile_1600/final_bypassed.v build/wmr_tile_1600/final.v"
command = "make latency-tile TILE_LEVEL=wmr_tile_1600"
says    = "LATENCY FAIL wmr_tile"
needs   = ["build/wmr_tile_1600/final.v"]
release = true
