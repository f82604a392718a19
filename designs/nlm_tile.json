{
  "top": "nlm_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nlm_top_tb",
    "files": [
      "rtl/common/sram_256x32.sv",
      "rtl/top/*.sv",
      "tb/nlm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=blocks +seed=2",
      "+test=wide +seed=3",
      "+test=pass2_off +seed=4",
      "+test=black +seed=5",
      "+test=flat +seed=6",
      "+test=stalls +seed=7",
      "+test=frames +seed=8",
      "+test=resets +seed=9",
      "+test=apb",
      "+test=input +seed=10"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/nlm_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nlm_tile/config.mk",
    "sdc": [
      "constraints/nlm_tile.func.sdc"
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
