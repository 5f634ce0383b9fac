# Malindi-WMR release 1.2: the evaluator tile of the 1.6 GHz grade, an ECO on
# release 1.0's routed tile
include = ["signoff/wmr_tile_1600.limits.toml", "signoff/wmr_tile_1600.frozen.toml", "signoff/wmr_tile_1600.faults.toml"]
design = "designs/wmr_tile_1600.json"

# The grade's layout is the ECO's; -D tile_dir=build/wmr_tile times the
# released tile under these constraints (the first run at 625 ps).
[vars]
tile_dir = "build/wmr_tile_1600"

[files]
synth = "build/wmr_tile/synth.v"
def = "$tile_dir/final.def"
gds = "$tile_dir/final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# Release 1.0's routed tile is the start (signoff/wmr_tile_1600.frozen.toml).
# The ECO stage writes that table with the cells that repair moved, at most
# 1.1 um along their rows, and the committed copy must equal the one built.
[[rebuilt]]
committed = "signoff/wmr_tile_1600.frozen.toml"
built = "$tile_dir/wmr_tile_1600.frozen.toml"

[[mode]]
name = "func"
sdc = ["flow/wmr_tile/wmr_tile_1600.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wmr_tile/wmr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the tile, so that two tiles' port paths and the channel
# fit one cycle of clk_core at 625 ps (the derivation stands in the grade's
# functional SDC)
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
input_ns = [0.020, 0.332]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
output_ns = [-0.012, 0.332]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.020, 0.332]
output_ns = [-0.012, 0.332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.012, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------
# Derived from the first run at 625 ps (runs/grade_first_run.rst).  Added
# cells are bounded by the utilization point: 1.35 points of the 8,225 um2
# core above the start's 67.65% are 111 um2, or 950 buffers of 0.117 um2,
# hold buffers included.
[[goal]]
figure = "cells_added"
max = 950

# Repair may take out buffers on the failing paths, and nothing else.
[[goal]]
figure = "cells_removed"
max = 200

# The swaps draw on the tile's share of the SLVT headroom, about 5,900
# cells, and sizing on the 475 endpoints that started below their targets,
# about four cells each beyond the swaps.
[[goal]]
figure = "cells_resized"
max = 8000

# Each upsized or added cell shifts up to one neighbour in its row: the
# 950 added cells and the 1,900 sized ones.
[[goal]]
figure = "cells_moved"
max = 3000

# Every net of a moved, added or resized cell of another footprint, about
# three a cell.
[[goal]]
figure = "nets_rerouted"
max = 9000

# The outline's utilization point
[[goal]]
figure = "utilisation_pct"
max = 69.0
