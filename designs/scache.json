{
  "top": "scache",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scache_tb",
    "files": [
      "tb/scache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=hits",
      "+test=stores",
      "+test=atomics",
      "+test=ordering",
      "+test=misses",
      "+test=sweep",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=workload",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scache_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "scache_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scache.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
