{
  "top": "crux_pmu",
  "files": [
    "rtl/crux_pkg.sv",
    "rtl/crux_rev_final_pkg.sv",
    "rtl/crux_*[!g].sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "crux_pmu_tb",
    "files": [
      "tb/crux_model_pkg.sv",
      "tb/crux_pmu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=events",
      "+test=blame",
      "+test=burst,shared_enable",
      "+test=workload",
      "+test=backpressure,fifo_hold",
      "+test=order",
      "+test=wrap",
      "+test=drain",
      "+test=idle",
      "+test=core_reset",
      "+test=axi_reset,axi_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/crux_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "crux_sched",
    "crux_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crux_pmu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
