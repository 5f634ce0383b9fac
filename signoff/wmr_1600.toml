# Malindi-WMR release 1.2: the top of the 1.6 GHz grade, an ECO on release
# 1.1's routed top with the grade's tile
include = ["signoff/wmr_1600.limits.toml", "signoff/wmr.power.toml"]
design = "designs/wmr_1600.json"

# The grade's layouts are the ECOs'; -D top_dir=build/wmr_eco1
# -D tile_dir=build/wmr_tile times release 1.1 under these constraints (the
# first run at 625 ps).
[vars]
top_dir = "build/wmr_1600"
tile_dir = "build/wmr_tile_1600"
tile_views = "$tile_dir/views"

[files]
synth = "build/wmr_eco1/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/wmr/wmr_1600.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wmr/wmr.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# Clocks and resets take the same driver as every other input.  The resets
# are asynchronous and bounded by set_max_delay, with a nominal 100 ps
# outside.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

# The scan chains stay idle in functional mode, but their ports keep the
# video budgets so that no port goes unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vout_*"
modes = ["shift"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "wmr_tile"
lef = "$tile_views/wmr_tile.lef"
gds = "$tile_dir/final.gds"
lib = { slow = "$tile_views/wmr_tile_SS.lib", typical = "$tile_views/wmr_tile_TT.lib", fast = "$tile_views/wmr_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_to_core", "u_regs.ack_core"]
reason = "register port request (clk_cfg to clk_core) and acknowledge (clk_core to clk_cfg), each through a two-register wmr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.core_rdata"]
reason = "held request words and read data, stable while the handshake passes and captured only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by a wmr_reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the same asynchronous reset inputs in the shift mode, which no longer holds the scan enable, so each reaches its wmr_reset_sync as in the functional mode"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in before the floorplan and stitched by location after global placement, and its scan outputs are tied low until then"
