{
  "top": "nlm_top",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "nlm_top_tb",
    "files": ["tb/nlm_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlm_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "nlm_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/nlm_top/config.mk", "sdc": ["constraints/nlm_top.func.sdc"]},
  "goal": {"figure": "mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
