{
  "top": "vertexer",
  "files": [
    "build/eco2/src/rtl/vtx_clock_gate.sv",
    "build/eco2/src/rtl/vtx_sync.sv",
    "build/eco2/src/rtl/vtx_sram_2p_64x64.sv",
    "build/eco2/src/rtl/vtx_sram_2p_128x64.sv",
    "build/eco2/src/rtl/vtx_sram_1p_256x128.sv",
    "build/eco2/src/rtl/vtx_lane_in.sv",
    "build/eco2/src/rtl/vtx_hist_fill.sv",
    "build/eco2/src/rtl/vtx_track_store.sv",
    "build/eco2/src/rtl/vtx_peak_scan.sv",
    "build/eco2/src/rtl/vtx_assoc.sv",
    "build/eco2/src/rtl/vtx_jet_fill.sv",
    "build/eco2/src/rtl/vtx_jet_search.sv",
    "build/eco2/src/rtl/vtx_record.sv",
    "build/eco2/src/rtl/vtx_event_ctrl.sv",
    "build/eco2/src/rtl/vtx_axi_regs.sv",
    "build/eco2/src/rtl/vertexer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "axi_clk",
      "period_ns": 1.776,
      "target_ns": 1.776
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
      "tb/vertexer_tb.sv"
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
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/vertexer_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade1125/vertexer_1125_func.sdc"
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
