{
  "top": "vertexer",
  "files": [
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_sram_2p_64x64.sv",
    "rtl/vtx_sram_2p_128x64.sv",
    "rtl/vtx_sram_1p_256x128.sv",
    "d1200/rtl/vtx_lane_in.sv",
    "d1200/rtl/vtx_hist_fill.sv",
    "d1200/rtl/vtx_track_store.sv",
    "d1200/rtl/vtx_peak_scan.sv",
    "d1200/rtl/vtx_assoc.sv",
    "d1200/rtl/vtx_jet_fill.sv",
    "d1200/rtl/vtx_jet_search.sv",
    "d1200/rtl/vtx_record.sv",
    "d1200/rtl/vtx_event_ctrl.sv",
    "d1200/rtl/vtx_axi_regs.sv",
    "d1200/rtl/vertexer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vertexer_tb",
    "files": [
      "sim/macros/fakeregfile_64x64.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeram_256x128.v",
      "build/d1200/tb/vertexer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=backpressure",
      "+test=skew",
      "+test=short_after_full",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=corner_cases",
      "+test=registers",
      "+test=random",
      "+test=ended_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/vertexer_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "d1200/settings.tcl",
    "sdc": [
      "constraints/d1200/vertexer_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
