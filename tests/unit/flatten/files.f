rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/macros/fakeram7_128x64.sv
rtl/wmr_clock_gate.sv
rtl/wmr_sram_128x64.sv
rtl/wmr_divider.sv
rtl/wmr_isqrt.sv
rtl/wmr_subdivide.sv
rtl/wmr_homography.sv
rtl/wmr_segment.sv
rtl/wmr_flatten.sv
