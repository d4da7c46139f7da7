{
  "top": "crux_merge",
  "files": [
    "rtl/crux_pkg.sv",
    "rtl/crux_rev_base_pkg.sv",
    "rtl/crux_clock_gate.sv",
    "rtl/crux_sram_128x64.sv",
    "rtl/crux_counter.sv",
    "rtl/crux_pick.sv",
    "rtl/crux_prefix_or.sv",
    "rtl/crux_register_window.sv",
    "rtl/crux_record_fifo.sv",
    "rtl/crux_sched_sample.sv",
    "rtl/crux_merge*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crux_pmu_tb",
    "files": [
      "rtl/crux_axi_slave.sv",
      "rtl/crux_bridge_core.sv",
      "rtl/crux_delay.sv",
      "rtl/crux_pc_shadow.sv",
      "rtl/crux_record_out.sv",
      "rtl/crux_regfile.sv",
      "rtl/crux_timestamp.sv",
      "rtl/crux_sched.sv",
      "rtl/crux_sched_group.sv",
      "rtl/crux_sched_input.sv",
      "rtl/crux_sched_match.sv",
      "rtl/crux_pmu.sv",
      "tb/crux_model_pkg.sv",
      "tb/crux_pmu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_merge",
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
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crux_merge.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
