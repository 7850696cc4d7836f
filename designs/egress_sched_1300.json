{
  "top": "egress_sched",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/tile_entry.sv",
    "rtl/tile_insert.sv",
    "rtl/tile_select.sv",
    "rtl/tile_extract.sv",
    "rtl/tile_ring_node.sv",
    "rtl/sched_tile.sv",
    "rtl/cell_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/enq_link.sv",
    "rtl/deq_link.sv",
    "rtl/ts_fanout.sv",
    "rtl/ring_master.sv",
    "rtl/egress_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "egress_sched_tb",
    "files": [
      "model/sched_model_pkg.sv",
      "model/egress_model_pkg.sv",
      "tb/egress_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors_resets,core_reset",
      "+test=errors_reset_write,ring_reset",
      "+test=ring,errors_ring,errors_first_access",
      "+test=idle_gaps",
      "+test=credit_empty",
      "+test=equal_ranks",
      "+test=long_wait",
      "+test=credit_edges,errors_extract",
      "+test=random,group_sweep +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egress_model_pkg.sv",
  "macros": [
    "sched_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/egress_sched.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
