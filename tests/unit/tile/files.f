rtl/wmr_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/wmr_clock_gate.sv
rtl/wmr_eval.sv
rtl/wmr_tile_merge.sv
rtl/wmr_tile_ctrl.sv
rtl/wmr_tile.sv
tests/unit/tile/tb_tile.sv
