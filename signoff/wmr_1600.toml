# Malindi-WMR release 1.2: the top of the 1.6 GHz grade, placed and routed
# again at 625 ps from release 1.1's RTL, with the grade's tile
include = ["signoff/wmr_1600.limits.toml", "signoff/wmr.power.toml", "signoff/wmr_1600.faults.toml"]
design = "designs/wmr_1600.json"

# The grade's layouts; -D top_dir=build/wmr_eco1 -D tile_dir=build/wmr_tile
# times release 1.1 under these constraints (the first run at 625 ps).
[vars]
top_dir = "build/wmr_1600"
tile_dir = "build/wmr_tile_1600"
tile_views = "$tile_dir/views"

[files]
synth = "$top_dir/synth.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The timing ECO on release 1.1's routed top missed setup in the flattener,
# so the top is placed and routed again (runs/grade_top.rst).  Release 1.1's
# routed top is the start: its ports, pin shapes, pin order, outline, and the
# places of the twelve SRAMs and eight tiles stay; its standard cells, which
# the new placement replaces, are excepted by the families of names that
# synthesis and the flow give them (taps and fill, which the check leaves
# out, need no entry).  The grid above the signal layers (V7 to
# M9) stays as well, and its feed points equal release 1.0's.
[frozen]
start = "build/wmr_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the top is placed and routed again at 625 ps with release 1.0's floorplan, grid and placement scripts, so only its standard cells move"
except = ["_*_", "hold*", "remap*", "load_slew*", "fanout*", "rebuffer*",
          "input*", "output*", "eco1_*", "clkbuf_*", "clk_core_*", "scan_en_*",
          "u_tile*_*", "*.u_icg", "*$_*"]

[[rebuilt]]
committed = "signoff/wmr.power.toml"
built = "$top_dir/power_sources.toml"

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

# ----------------------------------------------------------------------------
# Size of the layout
# ----------------------------------------------------------------------------
# Derived from the floorplan target before the layout was built: the top's
# rows outside macros hold 14,479 um2, and the utilization point's upper
# edge, 63.0%, allows 9,122 um2 by the floorplan check's measure, 102 um2
# above release 1.1's 9,020 um2.  On the 8,867 um2 of release 1.1's
# cell_area_um2 that gives 8,969 um2.
[[goal]]
figure = "cell_area_um2"
max = 8969
