{
  "top": "scache_bank",
  "files": [
    "rtl/scache_bank.sv",
    "rtl/scache_bank_align.sv",
    "rtl/scache_bank_atomic_alu.sv",
    "rtl/scache_bank_late_skid.sv",
    "rtl/scache_bank_miss_queue.sv",
    "rtl/scache_bank_rmw.sv",
    "rtl/scache_bank_round_robin.sv",
    "rtl/scache_bank_store_queue.sv",
    "rtl/scache_bank_tags.sv",
    "rtl/scache_bank_writeback.sv",
    "rtl/scache_clock_gate.sv",
    "rtl/scache_data_ram.sv",
    "rtl/scache_dirty_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scache_tb",
    "files": [
      "rtl/scache.sv",
      "rtl/scache_axi_regs.sv",
      "rtl/scache_error_capture.sv",
      "rtl/scache_l2_link.sv",
      "rtl/scache_late_throttle.sv",
      "rtl/scache_request_crossbar.sv",
      "rtl/scache_request_port.sv",
      "rtl/scache_reset_sync.sv",
      "rtl/scache_return_crossbar.sv",
      "rtl/scache_round_robin.sv",
      "rtl/scache_statistics.sv",
      "rtl/scache_store_counters.sv",
      "rtl/scache_sweep_engine.sv",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/scache_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scache_bank.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": 3346
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
