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
    "top": "nlm_tile_tb",
    "files": [
      "tb/nlm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=blocks +tile_id=0 +seed=1",
      "+test=blocks +tile_id=1 +seed=2",
      "+test=blocks +tile_id=2 +seed=3",
      "+test=blocks +tile_id=3 +seed=4",
      "+test=first +seed=5",
      "+test=resets +seed=6",
      "+test=clock_stop +seed=7"
    ]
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
