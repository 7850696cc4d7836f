{
  "top": "sched_tile",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/tile_entry.sv",
    "rtl/tile_insert.sv",
    "rtl/tile_select.sv",
    "rtl/tile_extract.sv",
    "rtl/tile_ring_node.sv",
    "rtl/sched_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sched_tile_tb",
    "files": [
      "model/sched_model_pkg.sv",
      "tb/sched_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_gaps",
      "+test=credit_empty",
      "+test=equal_ranks",
      "+test=late_credit",
      "+test=time_wrap",
      "+test=credit_limits,errors_extract",
      "+test=ring,errors_clear,errors_meet_write,errors_read",
      "+test=reset,errors_reset,errors_after_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sched_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/sched_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
