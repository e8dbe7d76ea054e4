{
  "top": "rse",
  "files": [
    "rtl/rse_sync.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram.sv",
    "rtl/rse_node_cache.sv",
    "rtl/rse_descent.sv",
    "rtl/rse_csr.sv",
    "rtl/rse_dispatch.sv",
    "rtl/rse_fill.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_record_merge.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_tb_axi_slave.sv",
      "tb/rse_tb_command_driver.sv",
      "tb/rse_tb_record_sink.sv",
      "tb/rse_tb_register_host.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=latency250",
      "+test=stalls",
      "+test=shapes",
      "+test=errors",
      "+test=invalidate",
      "+test=unstable",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=csr",
      "+test=random +seed=1 +seeds=2",
      "+test=lane_rate,lane_share,lane_catchup,lane_three"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_leaf_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
