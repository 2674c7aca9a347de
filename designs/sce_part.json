{
  "top": "sce_part",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sce_mbist.sv",
    "rtl/part_lane.sv",
    "rtl/part_win.sv",
    "rtl/part_krn.sv",
    "rtl/part_img.sv",
    "rtl/part_res.sv",
    "rtl/part_ctl.sv",
    "rtl/sce_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.675,
      "target_ns": 0.675
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sce_part_tb",
    "files": [
      "tb/sce_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kernel",
      "+test=group +seed=1",
      "+test=interlock",
      "+test=trickle +seed=1",
      "+test=latency +seed=3",
      "+test=flush +seed=1",
      "+test=flush +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sce_part.func.sdc"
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
