rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/wmr_clock_gate.sv
rtl/wmr_eval.sv
tests/unit/eval/tb_eval.sv
