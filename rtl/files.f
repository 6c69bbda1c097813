rtl/vtx_clock_gate.sv
rtl/vtx_sync.sv
rtl/vtx_sram_2p_64x64.sv
rtl/vtx_sram_2p_128x64.sv
rtl/vtx_sram_1p_256x128.sv
rtl/vtx_lane_in.sv
rtl/vtx_hist_fill.sv
rtl/vtx_track_store.sv
rtl/vtx_peak_scan.sv
rtl/vtx_assoc.sv
rtl/vtx_jet_fill.sv
rtl/vtx_jet_search.sv
rtl/vtx_record.sv
rtl/vtx_event_ctrl.sv
rtl/vtx_axi_regs.sv
rtl/vertexer.sv
