{
  "top": "sce_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sce_mbist.sv",
    "rtl/part_lane.sv",
    "rtl/part_win.sv",
    "rtl/part_krn.sv",
    "rtl/part_img.sv",
    "rtl/part_res.sv",
    "rtl/part_ctl.sv",
    "rtl/sce_part.sv",
    "rtl/sce_ecc_enc.sv",
    "rtl/sce_ecc_dec.sv",
    "rtl/sce_bin.sv",
    "rtl/sce_seq.sv",
    "rtl/sce_sum.sv",
    "rtl/sce_east.sv",
    "rtl/sce_rwt.sv",
    "rtl/sce_ups.sv",
    "rtl/sce_ahb.sv",
    "rtl/sce_cfg.sv",
    "rtl/sce_tap.sv",
    "rtl/sce_bist_ctl.sv",
    "rtl/sce_west.sv",
    "rtl/sce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.675,
      "target_ns": 0.675
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_top_tb",
    "files": [
      "tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=iter4",
      "+test=streams +seed=3",
      "+test=framing +seed=5",
      "+test=detlast",
      "+test=ecc",
      "+test=ahb",
      "+test=tap",
      "+test=resets",
      "+test=reset_ahb",
      "+test=reset_random +seed=2",
      "+test=reset_random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "sce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sce_top.func.sdc"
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
