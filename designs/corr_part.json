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
    "top": "corr_tb",
    "files": [
      "rtl/top/*.v",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=phase",
      "+test=swap",
      "+test=sync",
      "+test=resets",
      "+test=overflow",
      "+test=saturation",
      "+test=tracking",
      "+test=registers"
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
