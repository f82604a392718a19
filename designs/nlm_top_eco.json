{
  "top": "nlm_top",
  "files": [
    "build/nlm_top_eco/source/rtl/common/*.sv",
    "build/nlm_top_eco/source/rtl/tile/*.sv",
    "build/nlm_top_eco/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlm_top_tb",
    "files": [
      "build/nlm_top_eco/source/tb/nlm_top_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "nlm_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/synth.mk",
    "sdc": [
      "build/nlm_top_eco/source/constraints/nlm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
