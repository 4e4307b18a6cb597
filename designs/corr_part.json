{
  "top": "corr_part",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v"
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
    "top": "part_tb",
    "files": [
      "tb/part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/part_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=hold",
      "+test=drain",
      "+test=saturation",
      "+test=phase",
      "+test=peak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_part/config.mk",
    "sdc": [
      "constraints/corr_part.flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
