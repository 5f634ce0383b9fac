# Bump feed points of the top level's grid, written by flow/wmr/grid.tcl
[power.sources]
VDD = [
  ["M9", 31.160, 25.000],
  ["M9", 20.360, 25.000],
  ["M9", 31.160, 75.000],
  ["M9", 20.360, 75.000],
  ["M9", 31.160, 125.000],
  ["M9", 20.360, 125.000],
  ["M9", 31.160, 175.000],
  ["M9", 20.360, 175.000],
  ["M9", 74.360, 25.000],
  ["M9", 74.360, 75.000],
  ["M9", 74.360, 125.000],
  ["M9", 74.360, 175.000],
  ["M9", 128.360, 25.000],
  ["M9", 117.560, 25.000],
  ["M9", 128.360, 75.000],
  ["M9", 117.560, 75.000],
  ["M9", 128.360, 125.000],
  ["M9", 117.560, 125.000],
  ["M9", 128.360, 175.000],
  ["M9", 117.560, 175.000],
  ["M9", 182.360, 25.000],
  ["M9", 171.560, 25.000],
  ["M9", 182.360, 75.000],
  ["M9", 171.560, 75.000],
  ["M9", 182.360, 125.000],
  ["M9", 171.560, 125.000],
  ["M9", 182.360, 175.000],
  ["M9", 171.560, 175.000],
  ["M9", 225.560, 25.000],
  ["M9", 225.560, 75.000],
  ["M9", 225.560, 125.000],
  ["M9", 225.560, 175.000],
  ["M9", 279.560, 25.000],
  ["M9", 268.760, 25.000],
  ["M9", 279.560, 75.000],
  ["M9", 268.760, 75.000],
  ["M9", 279.560, 125.000],
  ["M9", 268.760, 125.000],
  ["M9", 279.560, 175.000],
  ["M9", 268.760, 175.000],
  ["M9", 322.760, 25.000],
  ["M9", 322.760, 75.000],
  ["M9", 322.760, 125.000],
  ["M9", 322.760, 175.000],
  ["M9", 376.760, 25.000],
  ["M9", 376.760, 75.000],
  ["M9", 376.760, 125.000],
  ["M9", 376.760, 175.000],
  ["M9", 430.760, 25.000],
  ["M9", 419.960, 25.000],
  ["M9", 430.760, 75.000],
  ["M9", 419.960, 75.000],
  ["M9", 430.760, 125.000],
  ["M9", 419.960, 125.000],
  ["M9", 430.760, 175.000],
  ["M9", 419.960, 175.000]
]
VSS = [
  ["M9", 47.360, 50.000],
  ["M9", 47.360, 100.000],
  ["M9", 47.360, 150.000],
  ["M9", 47.360, 200.000],
  ["M9", 101.360, 50.000],
  ["M9", 101.360, 100.000],
  ["M9", 101.360, 150.000],
  ["M9", 101.360, 200.000],
  ["M9", 155.360, 50.000],
  ["M9", 144.560, 50.000],
  ["M9", 155.360, 100.000],
  ["M9", 144.560, 100.000],
  ["M9", 155.360, 150.000],
  ["M9", 144.560, 150.000],
  ["M9", 155.360, 200.000],
  ["M9", 144.560, 200.000],
  ["M9", 198.560, 50.000],
  ["M9", 198.560, 100.000],
  ["M9", 198.560, 150.000],
  ["M9", 198.560, 200.000],
  ["M9", 252.560, 50.000],
  ["M9", 252.560, 100.000],
  ["M9", 252.560, 150.000],
  ["M9", 252.560, 200.000],
  ["M9", 306.560, 50.000],
  ["M9", 295.760, 50.000],
  ["M9", 306.560, 100.000],
  ["M9", 295.760, 100.000],
  ["M9", 306.560, 150.000],
  ["M9", 295.760, 150.000],
  ["M9", 306.560, 200.000],
  ["M9", 295.760, 200.000],
  ["M9", 349.760, 50.000],
  ["M9", 349.760, 100.000],
  ["M9", 349.760, 150.000],
  ["M9", 349.760, 200.000],
  ["M9", 403.760, 50.000],
  ["M9", 392.960, 50.000],
  ["M9", 403.760, 100.000],
  ["M9", 392.960, 100.000],
  ["M9", 403.760, 150.000],
  ["M9", 392.960, 150.000],
  ["M9", 403.760, 200.000],
  ["M9", 392.960, 200.000],
  ["M9", 457.760, 50.000],
  ["M9", 446.960, 50.000],
  ["M9", 457.760, 100.000],
  ["M9", 446.960, 100.000],
  ["M9", 457.760, 150.000],
  ["M9", 446.960, 150.000],
  ["M9", 457.760, 200.000],
  ["M9", 446.960, 200.000]
]
