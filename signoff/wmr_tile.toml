# Malindi-WMR evaluator tile: files and modes of the implementation
include = ["signoff/wmr_tile.limits.toml", "signoff/wmr_tile.faults.toml"]
design = "designs/wmr_tile.json"

[files]
synth = "build/wmr_tile/synth.v"
def = "build/wmr_tile/final.def"
gds = "build/wmr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/wmr_tile/wmr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wmr_tile/wmr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the tile, so that two tiles' port paths and the channel
# fit one cycle of clk_core (the derivation stands in the functional SDC)
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
input_ns = [0.020, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
output_ns = [-0.012, 0.380]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.020, 0.380]
output_ns = [-0.012, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.012, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
