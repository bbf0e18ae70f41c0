{
  "top": "inkberry_arb",
  "files": [
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/slot_timer.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/voq_ram.sv",
    "build/eco1/rtl/cal_ram.sv",
    "build/eco1/rtl/rr_arbiter.sv",
    "build/eco1/rtl/matcher.sv",
    "build/eco1/rtl/calendar.sv",
    "build/eco1/rtl/request_matrix.sv",
    "build/eco1/rtl/voq_bank.sv",
    "build/eco1/rtl/backpressure.sv",
    "build/eco1/rtl/arrival_port.sv",
    "build/eco1/rtl/grant_port.sv",
    "build/eco1/rtl/egress_port.sv",
    "build/eco1/rtl/ring_node.sv",
    "build/eco1/rtl/reg_file.sv",
    "build/eco1/rtl/inkberry_arb.sv"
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
      "build/eco1/tb/inkberry_arb_tb.sv"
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
      "+test=core_reset",
      "+test=ring_reset",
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
