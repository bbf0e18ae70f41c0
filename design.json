{
  "top": "inkberry_arb",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_timer.sv",
    "rtl/clock_gate.sv",
    "rtl/voq_ram.sv",
    "rtl/cal_ram.sv",
    "rtl/rr_arbiter.sv",
    "rtl/matcher.sv",
    "rtl/calendar.sv",
    "rtl/request_matrix.sv",
    "rtl/voq_bank.sv",
    "rtl/backpressure.sv",
    "rtl/arrival_port.sv",
    "rtl/grant_port.sv",
    "rtl/egress_port.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/inkberry_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inkberry_arb_tb",
    "files": [
      "tb/inkberry_arb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=calendar",
      "+test=budget",
      "+test=matrix",
      "+test=deep",
      "+test=core_reset,swap_twice",
      "+test=ring_reset,swap_ring_reset",
      "+test=ring",
      "+test=reset_edges,full_collision",
      "+test=late_grant",
      "+test=mixed_profile,full_queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/inkberry_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Collier, A High-Speed Router Featuring Minimal Delay Variation",
      "Berger, Reducing External Speedup Requirements for Input-queued Crossbars"
    ]
  }
}
