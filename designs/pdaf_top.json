{
  "top": "pdaf_top",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clk_div.sv",
    "rtl/axil_regs.sv",
    "rtl/line_writer.sv",
    "rtl/read_xbar.sv",
    "rtl/zone_accum.sv",
    "rtl/kalman.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/strip_banks.sv",
    "rtl/history.sv",
    "rtl/sad_lane.sv",
    "rtl/min_search.sv",
    "rtl/part_ctl.sv",
    "rtl/pdaf_part.sv",
    "rtl/pdaf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdaf_tb",
    "files": [
      "tb/pdaf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=history",
      "+test=gaps",
      "+test=lines",
      "+test=lens_hold",
      "+test=settings",
      "+test=abandon",
      "+test=settings_short",
      "+test=settings_short_1500",
      "+test=abandon_burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdaf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "pdaf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdaf_top/config.mk",
    "sdc": [
      "flow/constraints/pdaf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
