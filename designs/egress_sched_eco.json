{
  "top": "egress_sched",
  "files": [
    "build/eco/src/rtl/cell_clock_gate.sv",
    "build/eco/src/rtl/tile_entry.sv",
    "build/eco/src/rtl/tile_insert.sv",
    "build/eco/src/rtl/tile_select.sv",
    "build/eco/src/rtl/tile_extract.sv",
    "build/eco/src/rtl/tile_ring_node.sv",
    "build/eco/src/rtl/sched_tile.sv",
    "build/eco/src/rtl/cell_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/enq_link.sv",
    "build/eco/src/rtl/deq_link.sv",
    "build/eco/src/rtl/ts_fanout.sv",
    "build/eco/src/rtl/ring_master.sv",
    "build/eco/src/rtl/egress_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco/src/model/sched_model_pkg.sv",
      "build/eco/src/model/egress_model_pkg.sv",
      "build/eco/src/tb/egress_sched_tb.sv"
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
  "model": "build/eco/src/model/egress_model_pkg.sv",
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
