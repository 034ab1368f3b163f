{
  "top": "nfhd_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nfhd_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=compress",
      "+test=config",
      "+test=reorder",
      "+test=tiles",
      "+test=latency",
      "+test=ports",
      "+test=reset_clk",
      "+test=reset_mac",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfhd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "nfhd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nfhd_top/config.mk",
    "sdc": [
      "constraints/nfhd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
