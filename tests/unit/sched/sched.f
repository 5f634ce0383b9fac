rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/macros/fakeram_256x64.sv
rtl/wmr_clock_gate.sv
rtl/wmr_sram_256x64.sv
rtl/wmr_sched.sv
tests/unit/sched/tb_sched.sv
