rtl/vtx_clock_gate.sv
rtl/vtx_sync.sv
rtl/vtx_sram_2p_64x64.sv
rtl/vtx_sram_2p_128x64.sv
rtl/vtx_sram_1p_256x128.sv
d1200/rtl/vtx_lane_in.sv
d1200/rtl/vtx_hist_fill.sv
d1200/rtl/vtx_track_store.sv
d1200/rtl/vtx_peak_scan.sv
d1200/rtl/vtx_assoc.sv
d1200/rtl/vtx_jet_fill.sv
d1200/rtl/vtx_jet_search.sv
d1200/rtl/vtx_record.sv
d1200/rtl/vtx_event_ctrl.sv
d1200/rtl/vtx_axi_regs.sv
d1200/rtl/vertexer.sv
