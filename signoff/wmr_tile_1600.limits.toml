# Malindi-WMR evaluator tile, 1.6 GHz grade: limits from the block specification
kind = "block"
kit = "asap7"
cells = 74000                      # ceiling: twice the tile's estimate of 37,000

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625                  # 1.6 GHz at SS
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Outline of release 1.0, unchanged: 41.418 x 211.68 um
[[goal]]
figure = "die_area_um2"
min = 8750
max = 8768
