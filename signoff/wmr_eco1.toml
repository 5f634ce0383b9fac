# Malindi-WMR release 1.1: window invert as an ECO on the release 1.0 top
include = ["signoff/wmr.limits.toml", "signoff/wmr.power.toml", "signoff/wmr_eco1.frozen.toml", "signoff/wmr_eco1.faults.toml"]
design = "designs/wmr_eco1.json"

# The tile is release 1.0's, with its own views.
[vars]
tile_views = "build/wmr_tile/views"

[files]
synth = "build/wmr_eco1/synth.v"
def = "build/wmr_eco1/final.def"
gds = "build/wmr_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["flow/wmr/wmr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wmr/wmr.shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# Release 1.0's routed top is the start (signoff/wmr_eco1.frozen.toml).  The
# ECO stage writes that table with the cells that the patch removes and the
# registers that it adds, and the committed copy must equal the one built.
[[rebuilt]]
committed = "signoff/wmr_eco1.frozen.toml"
built = "build/wmr_eco1/wmr_eco1.frozen.toml"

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
gds = "build/wmr_tile/final.gds"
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

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------
# The patch adds 26 registers and about 310 gates for the invert's capture,
# settings beat and output stage, and repair adds some tens of buffers
# (388 in all in round 1).
[[goal]]
figure = "cells_added"
max = 450

# The gates removed are those of the replaced cones (186 in round 1).
[[goal]]
figure = "cells_removed"
max = 250

# Every cell of the start keeps its place.
[[goal]]
figure = "cells_moved"
max = 0

# The nets with a changed pin (about 870) and the start's nets whose wires
# the router moved aside around them; round 1 measured 1,900.
[[goal]]
figure = "nets_rerouted"
max = 2000
