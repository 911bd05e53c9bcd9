{
  "top": "pdaf_part",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/strip_banks.sv",
    "rtl/history.sv",
    "rtl/sad_lane.sv",
    "rtl/min_search.sv",
    "rtl/part_ctl.sv",
    "rtl/pdaf_part.sv"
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
    "port": "sync_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdaf_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clk_div.sv",
      "rtl/axil_regs.sv",
      "rtl/line_writer.sv",
      "rtl/read_xbar.sv",
      "rtl/zone_accum.sv",
      "rtl/kalman.sv",
      "rtl/pdaf_top.sv",
      "tb/pdaf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part_nw",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdaf_part/config.mk",
    "sdc": [
      "flow/constraints/pdaf_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
