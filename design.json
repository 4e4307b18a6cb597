{
  "top": "corr_top",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "host_clk",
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
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corr_tb",
    "files": [
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=registers",
      "+test=gates",
      "+test=stream"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "corr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_top/config.mk",
    "sdc": [
      "constraints/corr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
