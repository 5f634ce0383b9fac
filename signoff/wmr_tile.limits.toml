# Malindi-WMR evaluator tile: limits from the block specification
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
period_ns = 0.673                  # 1.485 GHz at SS
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Fixed outline at RTL freeze: 41.418 x 211.68 um, from the routed cell area
# of the first full pass at 68% utilization (specification, Fixed outline)
[[goal]]
figure = "die_area_um2"
min = 8750
max = 8768
