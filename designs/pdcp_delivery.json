{
  "top": "pdcp_delivery",
  "files": [
    "rtl/pdcp_clock_gate.sv",
    "rtl/pdcp_ram256x128.sv",
    "rtl/pdcp_reset_sync.sv",
    "rtl/pdcp_rf128x64.sv",
    "rtl/pdcp_sync2.sv",
    "rtl/pdcp_delivery_config.sv",
    "rtl/pdcp_delivery_counters.sv",
    "rtl/pdcp_delivery_exception.sv",
    "rtl/pdcp_delivery_fifo.sv",
    "rtl/pdcp_delivery_merge.sv",
    "rtl/pdcp_delivery_queue.sv",
    "rtl/pdcp_delivery_timers.sv",
    "rtl/pdcp_delivery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pdcp_tb",
    "files": [
      "rtl/pdcp_rf64x64.sv",
      "rtl/pdcp_lane_context.sv",
      "rtl/pdcp_lane_handles.sv",
      "rtl/pdcp_lane_input.sv",
      "rtl/pdcp_lane_output.sv",
      "rtl/pdcp_lane_pipe.sv",
      "rtl/pdcp_lane_release.sv",
      "rtl/pdcp_lane.sv",
      "rtl/pdcp_top_arbiter.sv",
      "rtl/pdcp_top_config.sv",
      "rtl/pdcp_top_skid.sv",
      "rtl/pdcp_top_steer.sv",
      "rtl/pdcp_top_tick.sv",
      "rtl/pdcp_top_timebase.sv",
      "rtl/pdcp_top.sv",
      "tb/pdcp_word_pkg.sv",
      "tb/pdcp_model_pkg.sv",
      "tb/pdcp_score_pkg.sv",
      "tb/pdcp_stimulus_pkg.sv",
      "tb/pdcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=window",
      "+test=snwrap",
      "+test=contexts",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=review",
      "+test=duplicates",
      "+test=corner +seed=1"
    ],
    "instance": "dut.u_delivery"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcp_delivery/config.mk",
    "sdc": [
      "constraints/pdcp_delivery_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
