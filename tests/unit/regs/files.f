rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/wmr_clock_gate.sv
rtl/wmr_sync.sv
rtl/wmr_reset_sync.sv
rtl/wmr_regs.sv
tests/unit/regs/tb_regs.sv
