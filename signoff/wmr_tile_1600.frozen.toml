# Frozen start of the speed-grade ECO, written by flow/lib/timing_eco.tcl
# in the ECO's layout step
[frozen]
start = "build/wmr_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "timing repair at 625 ps moved the listed cells of the start, along their rows, to make room for resized neighbours and new buffers, and removed the listed buffers"
except = [
  '_33166_',
  '_37199_',
  '_37200_',
  '_37203_',
  '_41378_',
  '_41381_',
  '_45548_',
  '_45721_',
  '_51552_',
  'g_eval\[5\].u_eval.g_level\[6\].g_column\[2\].g_bits.g_stage6.s6_sum\[0\]$_DFF_P_',
  'g_eval\[5\].u_eval.g_level\[6\].g_column\[2\].g_bits.g_stage6.s6_sum\[1\]$_DFF_P_',
  'g_eval\[9\].u_eval.g_level\[6\].g_column\[2\].g_bits.g_stage6.s6_sum\[0\]$_DFF_P_',
  'g_eval\[9\].u_eval.s2_t\[6\]$_DFF_P_',
  'g_eval\[9\].u_eval.s2_t\[7\]$_DFF_P_',
  'g_eval\[9\].u_eval.s2_t\[8\]$_DFF_P_',
  'hold3669',
  'hold4041',
  'hold4099',
  'hold4118',
  'hold4988',
  'output490',
  'output499',
  'output515',
  'output523',
  'output526',
  'output530',
  'scan_en_tree_0_344',
  'u_ctrl.s10_lag_min\[81\]$_DFF_P_',
]
