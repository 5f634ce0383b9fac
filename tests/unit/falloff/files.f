rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/macros/fakeram7_256x32.sv
rtl/wmr_clock_gate.sv
rtl/wmr_sram_256x32.sv
rtl/wmr_falloff_lane.sv
rtl/wmr_falloff.sv
rtl/wmr_video_out.sv
tests/unit/falloff/tb_falloff.sv
