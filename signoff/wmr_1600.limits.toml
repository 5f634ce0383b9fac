# Malindi-WMR top level, 1.6 GHz grade: limits from the block specification
kind = "block"
kit = "asap7"
cells = 70000                      # ceiling: twice the top's estimate of 35,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.7      # SRAM power for IR analysis (estimates, scaled to 1.6 GHz)
macro_mw.fakeram7_128x64 = 1.94
macro_mw.fakeram7_256x32 = 1.62

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625                  # 1.6 GHz at SS
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 56

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_pixel_rate_mpps"
min = 1280

# Outline of release 1.0, unchanged: 479.088 x 226.53 um
[[goal]]
figure = "die_area_um2"
min = 108300
max = 108530

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.3
