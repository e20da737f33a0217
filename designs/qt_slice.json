{
  "top": "qt_slice",
  "files": [
    "rtl/qt_clock_gate.sv",
    "rtl/qt_state_ram.sv",
    "rtl/qt_slice_queue.sv",
    "rtl/qt_slice_pick.sv",
    "rtl/qt_slice_rmw.sv",
    "rtl/qt_slice_query.sv",
    "rtl/qt_slice_record.sv",
    "rtl/qt_slice_counters.sv",
    "rtl/qt_slice.sv"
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
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "qt_tb",
    "files": [
      "rtl/qt_sync.sv",
      "rtl/qt_reset_sync.sv",
      "rtl/qt_map_ram.sv",
      "rtl/qt_async_fifo.sv",
      "rtl/qt_query_clk_control.sv",
      "rtl/qt_query_qclk_control.sv",
      "rtl/qt_query.sv",
      "rtl/qt_egress.sv",
      "rtl/qt_hash.sv",
      "rtl/qt_ingress.sv",
      "rtl/qt_parked_store.sv",
      "rtl/qt_expander.sv",
      "rtl/qt_map.sv",
      "rtl/qt_xbar.sv",
      "rtl/qt_counters.sv",
      "rtl/qt_top.sv",
      "tb/qt_model.sv",
      "tb/qt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency,peak_banks",
      "+test=order_full,bind_backlog",
      "+test=random_ready",
      "+test=replay_load,replay_full",
      "+test=config_mid",
      "+test=counters",
      "+test=queries",
      "+test=reset_clk",
      "+test=reset_q",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qt_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qt_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}