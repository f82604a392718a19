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
      "+test=basic",
      "+test=blocks",
      "+test=wide",
      "+test=pass2_off",
      "+test=black +seed=2",
      "+test=flat",
      "+test=stalls +seed=3",
      "+test=frames +seed=4",
      "+test=resets +seed=5",
      "+test=apb",
      "+test=input +seed=6"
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
