{
  "top": "wmr",
  "files": [
    "build/eco1/src/rtl/wmr_pkg.sv",
    "build/eco1/src/rtl/wmr_clock_gate.sv",
    "build/eco1/src/rtl/wmr_sync.sv",
    "build/eco1/src/rtl/wmr_reset_sync.sv",
    "build/eco1/src/rtl/wmr_sram_128x64.sv",
    "build/eco1/src/rtl/wmr_sram_256x64.sv",
    "build/eco1/src/rtl/wmr_sram_256x32.sv",
    "build/eco1/src/rtl/wmr_eval.sv",
    "build/eco1/src/rtl/wmr_tile_merge.sv",
    "build/eco1/src/rtl/wmr_tile_ctrl.sv",
    "build/eco1/src/rtl/wmr_tile.sv",
    "build/eco1/src/rtl/wmr_regs.sv",
    "build/eco1/src/rtl/wmr_divider.sv",
    "build/eco1/src/rtl/wmr_isqrt.sv",
    "build/eco1/src/rtl/wmr_subdivide.sv",
    "build/eco1/src/rtl/wmr_homography.sv",
    "build/eco1/src/rtl/wmr_segment.sv",
    "build/eco1/src/rtl/wmr_flatten.sv",
    "build/eco1/src/rtl/wmr_video_in.sv",
    "build/eco1/src/rtl/wmr_sched.sv",
    "build/eco1/src/rtl/wmr_falloff_lane.sv",
    "build/eco1/src/rtl/wmr_falloff.sv",
    "build/eco1/src/rtl/wmr_video_out.sv",
    "build/eco1/src/rtl/wmr.sv",
    "build/eco1/src/tb/macros/fakeram_256x64.sv",
    "build/eco1/src/tb/macros/fakeram7_128x64.sv",
    "build/eco1/src/tb/macros/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmr_tb",
    "files": [
      "build/eco1/src/tb/wmr_tb_pkg.sv",
      "build/eco1/src/tb/wmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +pace=full +case=build/eco1/src/tests/cases/workload.case +period_ns=0.625",
      "+test=paced +pace=four +cfg_period_ns=2.3 +case=build/eco1/src/tests/cases/paced.case +period_ns=0.625",
      "+test=gaps +pace=random +seed=7 +cfg_period_ns=1.9 +case=build/eco1/src/tests/cases/gaps.case +period_ns=0.625",
      "+test=frames +pace=four +cfg_period_ns=2.7 +case=build/eco1/src/tests/cases/frames.case +period_ns=0.625",
      "+test=overflow +pace=full +cfg_period_ns=2.1 +case=build/eco1/src/tests/cases/overflow.case +period_ns=0.625",
      "+test=curves +pace=random +seed=3 +cfg_period_ns=1.1 +case=build/eco1/src/tests/cases/curves.case +period_ns=0.625",
      "+test=commits +pace=random +seed=5 +cfg_period_ns=1.7 +case=build/eco1/src/tests/cases/commits.case +period_ns=0.625",
      "+test=far +pace=full +cfg_period_ns=2.9 +case=build/eco1/src/tests/cases/far.case +period_ns=0.625",
      "+test=reset_core +pace=random +seed=13 +cfg_period_ns=1.3 +case=build/eco1/src/tests/cases/reset_core.case +period_ns=0.625",
      "+test=reset_cfg +pace=random +seed=17 +case=build/eco1/src/tests/cases/reset_cfg.case +period_ns=0.625",
      "+test=slots +pace=full +cfg_period_ns=1.3 +case=build/eco1/src/tests/cases/slots.case +period_ns=0.625",
      "+test=invert +pace=random +seed=19 +cfg_period_ns=1.5 +case=build/eco1/src/tests/cases/invert.case +period_ns=0.625"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "wmr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/wmr/wmr_1600.func.sdc",
      "flow/wmr/wmr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
