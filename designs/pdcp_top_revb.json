{
  "top": "pdcp_top",
  "files": [
    "build/revb/rtl/pdcp_clock_gate.sv",
    "build/revb/rtl/pdcp_ram256x128.sv",
    "build/revb/rtl/pdcp_reset_sync.sv",
    "build/revb/rtl/pdcp_rf128x64.sv",
    "build/revb/rtl/pdcp_rf64x64.sv",
    "build/revb/rtl/pdcp_sync2.sv",
    "build/revb/rtl/pdcp_lane_context.sv",
    "build/revb/rtl/pdcp_lane_handles.sv",
    "build/revb/rtl/pdcp_lane_input.sv",
    "build/revb/rtl/pdcp_lane_output.sv",
    "build/revb/rtl/pdcp_lane_pipe.sv",
    "build/revb/rtl/pdcp_lane_release.sv",
    "build/revb/rtl/pdcp_lane.sv",
    "build/revb/rtl/pdcp_delivery_config.sv",
    "build/revb/rtl/pdcp_delivery_counters.sv",
    "build/revb/rtl/pdcp_delivery_exception.sv",
    "build/revb/rtl/pdcp_delivery_fifo.sv",
    "build/revb/rtl/pdcp_delivery_merge.sv",
    "build/revb/rtl/pdcp_delivery_queue.sv",
    "build/revb/rtl/pdcp_delivery_timers.sv",
    "build/revb/rtl/pdcp_delivery.sv",
    "build/revb/rtl/pdcp_top_arbiter.sv",
    "build/revb/rtl/pdcp_top_config.sv",
    "build/revb/rtl/pdcp_top_skid.sv",
    "build/revb/rtl/pdcp_top_steer.sv",
    "build/revb/rtl/pdcp_top_tick.sv",
    "build/revb/rtl/pdcp_top_timebase.sv",
    "build/revb/rtl/pdcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcp_tb",
    "files": [
      "build/revb/tb/pdcp_word_pkg.sv",
      "build/revb/tb/pdcp_model_pkg.sv",
      "build/revb/tb/pdcp_score_pkg.sv",
      "build/revb/tb/pdcp_stimulus_pkg.sv",
      "build/revb/tb/pdcp_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "pdcp_lane",
    "pdcp_delivery"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcp_top/config.mk",
    "sdc": [
      "constraints/pdcp_top_func.sdc"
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
