{
  "top": "prs_slice",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/dir_ram.sv",
    "rtl/poison_ram.sv",
    "rtl/dir_update.sv",
    "rtl/bank_walker.sv",
    "rtl/bank_pipe.sv",
    "rtl/bank_queue.sv",
    "rtl/req_ingress.sv",
    "rtl/txn_tracker.sv",
    "rtl/rsp_xbar.sv",
    "rtl/poison_queue.sv",
    "rtl/domain_reset_ctrl.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/prs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "model/prs_model.sv",
      "tb/prs_bench_pkg.sv",
      "tb/prs_ring_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tracker_full",
      "+test=parity",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=c1_stalled_poison",
      "+test=c2_ungranted",
      "+test=c4_hot_bank",
      "+test=m2_drain_snoop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Actas XXII Jornadas de Paralelismo (JP2011), section C.1 Flushing-based Recovery Mechanism"
    ]
  }
}
