{
  "top": "wmr_tile",
  "files": [
    "rtl/wmr_pkg.sv",
    "rtl/wmr_clock_gate.sv",
    "rtl/wmr_eval.sv",
    "rtl/wmr_tile_merge.sv",
    "rtl/wmr_tile_ctrl.sv",
    "rtl/wmr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.673,
      "target_ns": 0.673
    }
  ],
  "reset": {
    "port": "west_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wmr_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/wmr_sync.sv",
      "rtl/wmr_reset_sync.sv",
      "rtl/wmr_sram_128x64.sv",
      "rtl/wmr_sram_256x64.sv",
      "rtl/wmr_sram_256x32.sv",
      "rtl/wmr_regs.sv",
      "rtl/wmr_divider.sv",
      "rtl/wmr_isqrt.sv",
      "rtl/wmr_subdivide.sv",
      "rtl/wmr_homography.sv",
      "rtl/wmr_segment.sv",
      "rtl/wmr_flatten.sv",
      "rtl/wmr_video_in.sv",
      "rtl/wmr_sched.sv",
      "rtl/wmr_falloff_lane.sv",
      "rtl/wmr_falloff.sv",
      "rtl/wmr_video_out.sv",
      "rtl/wmr.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/wmr_tb_pkg.sv",
      "tb/wmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +pace=full",
      "+test=paced +pace=four +cfg_period_ns=2.3",
      "+test=gaps +pace=random +seed=7 +cfg_period_ns=1.9",
      "+test=frames +pace=four +cfg_period_ns=2.7",
      "+test=overflow +pace=full +cfg_period_ns=2.1",
      "+test=curves +pace=random +seed=3 +cfg_period_ns=1.1",
      "+test=commits +pace=random +seed=5 +cfg_period_ns=1.7",
      "+test=far +pace=full +cfg_period_ns=2.9",
      "+test=reset_core +pace=random +seed=13 +cfg_period_ns=1.3",
      "+test=reset_cfg +pace=random +seed=17",
      "+test=slots +pace=full +cfg_period_ns=1.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/wmr_tile/wmr_tile.func.sdc",
      "flow/wmr_tile/wmr_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
