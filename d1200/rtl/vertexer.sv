// Track-z vertexer
module vertexer #(
  parameter int NUM_VERTICES = 4
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         lane0_valid,
  input  logic         lane0_last,
  input  logic [95:0]  lane0_data,
  output logic         lane0_ready,
  output logic         lane0_last_ready,
  input  logic         lane1_valid,
  input  logic         lane1_last,
  input  logic [95:0]  lane1_data,
  output logic         lane1_ready,
  output logic         lane1_last_ready,

  output logic         rec_valid,
  output logic         rec_last,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // The chains are inserted in the netlist.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  assign scan_out = '0;

  // Reset synchronizers
  logic rst_sync;
  logic axi_rst_sync;
  logic rst;
  logic axi_rst;

  vtx_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  vtx_sync u_sync_axi_rst (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_sync)
  );

  assign rst = ~rst_sync;
  assign axi_rst = ~axi_rst_sync;

  // Registers and configuration
  logic [7:0]   cfg_chi2_rphi_max;
  logic [7:0]   cfg_chi2_rz_max;
  logic [2:0]   cfg_stub_min;
  logic [15:0]  cfg_pt_min;
  logic [127:0] cfg_window;
  logic [239:0] cfg_eta_edges;
  logic [767:0] cfg_cos;
  logic [7:0]   cfg_seed_min;
  logic         status_core_ready;
  logic         status_busy;
  logic [15:0]  status_record_count;

  vtx_axi_regs #(
    .NUM_VERTICES (NUM_VERTICES)
  ) u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_chi2_rphi_max   (cfg_chi2_rphi_max),
    .cfg_chi2_rz_max     (cfg_chi2_rz_max),
    .cfg_stub_min        (cfg_stub_min),
    .cfg_pt_min          (cfg_pt_min),
    .cfg_window          (cfg_window),
    .cfg_eta_edges       (cfg_eta_edges),
    .cfg_cos             (cfg_cos),
    .cfg_seed_min        (cfg_seed_min),
    .status_core_ready   (status_core_ready),
    .status_busy         (status_busy),
    .status_record_count (status_record_count)
  );

  // Event control signals
  logic        lane_enable_l0;
  logic        lane_enable_l1;
  logic        last_permit_l0;
  logic        last_permit_l1;
  logic        lead_permit_l0;
  logic        lead_permit_l1;
  logic        port_ready_l0;
  logic        port_ready_l1;
  logic        beat_taken_l0;
  logic        beat_taken_l1;
  logic        last_taken_l0;
  logic        last_taken_l1;
  logic        drained_l0;
  logic        drained_l1;
  logic        open_l0;
  logic        open_l1;
  logic        hist_idle_l0;
  logic        hist_idle_l1;
  logic [1:0]  hist_sat_l0;
  logic [1:0]  hist_sat_l1;
  logic [1:0]  hist_sat_clear_l0;
  logic [1:0]  hist_sat_clear_l1;
  logic        hist_sel_l0;
  logic        hist_sel_l1;
  logic        hist_clear_l0;
  logic        hist_clear_l1;
  logic [6:0]  clear_addr;
  logic        store_done;
  logic        store_open;
  logic        store_wr_sel;
  logic        store_rd_sel;
  logic        peak_start;
  logic        peak_sel;
  logic        peak_done;
  logic [2:0]  peak_vtx_count;
  logic [31:0] peak_vtx_bins;
  logic        assoc_start;
  logic [2:0]  cand_vtx_count;
  logic [31:0] cand_vtx_bins;
  logic        cand_hist_sat;
  logic        assoc_done;
  logic        assoc_pace_aged;
  logic        jet_idle_l0;
  logic        jet_idle_l1;
  logic [1:0]  jet_sat_l0;
  logic [1:0]  jet_sat_l1;
  logic [1:0]  jet_sat_clear_l0;
  logic [1:0]  jet_sat_clear_l1;
  logic        jet_sel_l0;
  logic        jet_sel_l1;
  logic        jet_clear_l0;
  logic        jet_clear_l1;
  logic        search_start;
  logic        search_sel;
  logic        search_done;
  logic [1:0]  bank_load;
  logic        form;
  logic        form_jet_sat;
  logic        record_free;
  logic        record_sent;

  // Lanes
  logic        space_l0;
  logic        space_l1;
  logic        issue_l0;
  logic        issue_l1;
  logic        issue_last_l0;
  logic        issue_last_l1;
  logic        field_valid_l0;
  logic        field_valid_l1;
  logic        field_last_l0;
  logic        field_last_l1;
  logic [63:0] field_l0;
  logic [63:0] field_l1;
  logic        hist_upd_valid_l0;
  logic        hist_upd_valid_l1;
  logic [7:0]  hist_upd_bin_l0;
  logic [7:0]  hist_upd_bin_l1;
  logic [8:0]  hist_upd_weight_l0;
  logic [8:0]  hist_upd_weight_l1;

  vtx_lane_in u_lane_in_l0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (lane0_valid),
    .lane_last         (lane0_last),
    .lane_data         (lane0_data),
    .port_rst          (rst),
    .lane_ready        (lane0_ready),
    .lane_last_ready   (lane0_last_ready),
    .cfg_chi2_rphi_max (cfg_chi2_rphi_max),
    .cfg_chi2_rz_max   (cfg_chi2_rz_max),
    .cfg_stub_min      (cfg_stub_min),
    .cfg_pt_min        (cfg_pt_min),
    .cfg_eta_edges     (cfg_eta_edges),
    .lane_enable       (lane_enable_l0),
    .last_permit       (last_permit_l0),
    .lead_permit       (lead_permit_l0),
    .port_ready        (port_ready_l0),
    .beat_taken        (beat_taken_l0),
    .last_taken        (last_taken_l0),
    .open              (open_l0),
    .drained           (drained_l0),
    .space             (space_l0),
    .issue             (issue_l0),
    .issue_last        (issue_last_l0),
    .field_valid       (field_valid_l0),
    .field_last        (field_last_l0),
    .field             (field_l0),
    .upd_valid         (hist_upd_valid_l0),
    .upd_bin           (hist_upd_bin_l0),
    .upd_weight        (hist_upd_weight_l0)
  );

  vtx_lane_in u_lane_in_l1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (lane1_valid),
    .lane_last         (lane1_last),
    .lane_data         (lane1_data),
    .port_rst          (rst),
    .lane_ready        (lane1_ready),
    .lane_last_ready   (lane1_last_ready),
    .cfg_chi2_rphi_max (cfg_chi2_rphi_max),
    .cfg_chi2_rz_max   (cfg_chi2_rz_max),
    .cfg_stub_min      (cfg_stub_min),
    .cfg_pt_min        (cfg_pt_min),
    .cfg_eta_edges     (cfg_eta_edges),
    .lane_enable       (lane_enable_l1),
    .last_permit       (last_permit_l1),
    .lead_permit       (lead_permit_l1),
    .port_ready        (port_ready_l1),
    .beat_taken        (beat_taken_l1),
    .last_taken        (last_taken_l1),
    .open              (open_l1),
    .drained           (drained_l1),
    .space             (space_l1),
    .issue             (issue_l1),
    .issue_last        (issue_last_l1),
    .field_valid       (field_valid_l1),
    .field_last        (field_last_l1),
    .field             (field_l1),
    .upd_valid         (hist_upd_valid_l1),
    .upd_bin           (hist_upd_bin_l1),
    .upd_weight        (hist_upd_weight_l1)
  );

  // Histograms and peak scan
  logic        peak_rd_en_l0;
  logic        peak_rd_en_l1;
  logic [5:0]  peak_rd_addr;
  logic        peak_wr_en;
  logic [5:0]  peak_wr_addr;
  logic [63:0] hist_rd_data_l0;
  logic [63:0] hist_rd_data_l1;

  vtx_hist_fill #(
    .LANE (0)
  ) u_hist_fill_l0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .upd_valid    (hist_upd_valid_l0),
    .upd_bin      (hist_upd_bin_l0),
    .upd_weight   (hist_upd_weight_l0),
    .upd_sel      (hist_sel_l0),
    .fill_idle    (hist_idle_l0),
    .sat          (hist_sat_l0),
    .sat_clear    (hist_sat_clear_l0),
    .scan_sel     (peak_sel),
    .scan_rd_en   (peak_rd_en_l0),
    .scan_rd_addr (peak_rd_addr),
    .scan_rd_data (hist_rd_data_l0),
    .scan_wr_en   (peak_wr_en),
    .scan_wr_addr (peak_wr_addr),
    .mem_clear    (hist_clear_l0),
    .clear_addr   (clear_addr)
  );

  vtx_hist_fill #(
    .LANE (1)
  ) u_hist_fill_l1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .upd_valid    (hist_upd_valid_l1),
    .upd_bin      (hist_upd_bin_l1),
    .upd_weight   (hist_upd_weight_l1),
    .upd_sel      (hist_sel_l1),
    .fill_idle    (hist_idle_l1),
    .sat          (hist_sat_l1),
    .sat_clear    (hist_sat_clear_l1),
    .scan_sel     (peak_sel),
    .scan_rd_en   (peak_rd_en_l1),
    .scan_rd_addr (peak_rd_addr),
    .scan_rd_data (hist_rd_data_l1),
    .scan_wr_en   (peak_wr_en),
    .scan_wr_addr (peak_wr_addr),
    .mem_clear    (hist_clear_l1),
    .clear_addr   (clear_addr)
  );

  vtx_peak_scan #(
    .NUM_VERTICES (NUM_VERTICES)
  ) u_peak_scan (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (peak_start),
    .sel        (peak_sel),
    .rd_en_l0   (peak_rd_en_l0),
    .rd_en_l1   (peak_rd_en_l1),
    .rd_addr    (peak_rd_addr),
    .wr_en      (peak_wr_en),
    .wr_addr    (peak_wr_addr),
    .rd_data_l0 (hist_rd_data_l0),
    .rd_data_l1 (hist_rd_data_l1),
    .done       (peak_done),
    .vtx_count  (peak_vtx_count),
    .vtx_bins   (peak_vtx_bins)
  );

  // Track store
  logic         tb_rd_en;
  logic [7:0]   tb_rd_addr;
  logic [127:0] tb_rd_data;
  logic [8:0]   pair_count;
  logic [8:0]   stored_count;

  vtx_track_store u_track_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_l0       (issue_l0),
    .issue_last_l0  (issue_last_l0),
    .issue_l1       (issue_l1),
    .issue_last_l1  (issue_last_l1),
    .space_l0       (space_l0),
    .space_l1       (space_l1),
    .field_valid_l0 (field_valid_l0),
    .field_last_l0  (field_last_l0),
    .field_l0       (field_l0),
    .field_valid_l1 (field_valid_l1),
    .field_last_l1  (field_last_l1),
    .field_l1       (field_l1),
    .open           (store_open),
    .wr_sel         (store_wr_sel),
    .store_done     (store_done),
    .rd_sel         (store_rd_sel),
    .pair_count     (pair_count),
    .stored_count   (stored_count),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (tb_rd_data)
  );

  // Association
  logic         jf_valid_l0;
  logic         jf_valid_l1;
  logic [4:0]   jf_phi_l0;
  logic [4:0]   jf_phi_l1;
  logic [3:0]   jf_eta_l0;
  logic [3:0]   jf_eta_l1;
  logic [8:0]   jf_weight_l0;
  logic [8:0]   jf_weight_l1;
  logic [279:0] vtx_slots;
  logic         sum_sat;

  vtx_assoc #(
    .NUM_VERTICES (NUM_VERTICES)
  ) u_assoc (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (assoc_start),
    .pair_count   (pair_count),
    .stored_count (stored_count),
    .vtx_count    (cand_vtx_count),
    .vtx_bins     (cand_vtx_bins),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data),
    .cfg_window   (cfg_window),
    .cfg_cos      (cfg_cos),
    .jf_valid_l0  (jf_valid_l0),
    .jf_phi_l0    (jf_phi_l0),
    .jf_eta_l0    (jf_eta_l0),
    .jf_weight_l0 (jf_weight_l0),
    .jf_valid_l1  (jf_valid_l1),
    .jf_phi_l1    (jf_phi_l1),
    .jf_eta_l1    (jf_eta_l1),
    .jf_weight_l1 (jf_weight_l1),
    .done         (assoc_done),
    .pace_aged    (assoc_pace_aged),
    .vtx_slots    (vtx_slots),
    .sum_sat      (sum_sat)
  );

  // Jet maps and seed search
  logic        search_rd_en;
  logic [6:0]  search_rd_addr;
  logic        search_wr_en;
  logic [6:0]  search_wr_addr;
  logic [63:0] jet_rd_data_l0;
  logic [63:0] jet_rd_data_l1;
  logic [1:0]  jet_row_write_l0;
  logic [1:0]  jet_row_write_l1;
  logic [4:0]  jet_row_phi_l0;
  logic [4:0]  jet_row_phi_l1;
  logic [199:0] seeds;
  logic        seed_sat;

  vtx_jet_fill #(
    .LANE (0)
  ) u_jet_fill_l0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .upd_valid    (jf_valid_l0),
    .upd_phi      (jf_phi_l0),
    .upd_eta      (jf_eta_l0),
    .upd_weight   (jf_weight_l0),
    .upd_sel      (jet_sel_l0),
    .fill_idle    (jet_idle_l0),
    .sat          (jet_sat_l0),
    .sat_clear    (jet_sat_clear_l0),
    .scan_sel     (search_sel),
    .scan_rd_en   (search_rd_en),
    .scan_rd_addr (search_rd_addr),
    .scan_rd_data (jet_rd_data_l0),
    .scan_wr_en   (search_wr_en),
    .scan_wr_addr (search_wr_addr),
    .row_write    (jet_row_write_l0),
    .row_phi      (jet_row_phi_l0),
    .mem_clear    (jet_clear_l0),
    .clear_addr   (clear_addr)
  );

  vtx_jet_fill #(
    .LANE (1)
  ) u_jet_fill_l1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .upd_valid    (jf_valid_l1),
    .upd_phi      (jf_phi_l1),
    .upd_eta      (jf_eta_l1),
    .upd_weight   (jf_weight_l1),
    .upd_sel      (jet_sel_l1),
    .fill_idle    (jet_idle_l1),
    .sat          (jet_sat_l1),
    .sat_clear    (jet_sat_clear_l1),
    .scan_sel     (search_sel),
    .scan_rd_en   (search_rd_en),
    .scan_rd_addr (search_rd_addr),
    .scan_rd_data (jet_rd_data_l1),
    .scan_wr_en   (search_wr_en),
    .scan_wr_addr (search_wr_addr),
    .row_write    (jet_row_write_l1),
    .row_phi      (jet_row_phi_l1),
    .mem_clear    (jet_clear_l1),
    .clear_addr   (clear_addr)
  );

  vtx_jet_search u_jet_search (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (search_start),
    .sel          (search_sel),
    .rd_en        (search_rd_en),
    .rd_addr      (search_rd_addr),
    .wr_en        (search_wr_en),
    .wr_addr      (search_wr_addr),
    .rd_data_l0   (jet_rd_data_l0),
    .rd_data_l1   (jet_rd_data_l1),
    .row_write_l0 (jet_row_write_l0),
    .row_phi_l0   (jet_row_phi_l0),
    .row_write_l1 (jet_row_write_l1),
    .row_phi_l1   (jet_row_phi_l1),
    .done         (search_done),
    .seeds        (seeds),
    .seed_sat     (seed_sat)
  );

  // Event control
  // Event ends stand one jet-search period apart, 137 cycles with the
  // derivative's added search stage.
  vtx_event_ctrl #(
    .EVENT_SPACING (137)
  ) u_event_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lane_enable_l0      (lane_enable_l0),
    .lane_enable_l1      (lane_enable_l1),
    .last_permit_l0      (last_permit_l0),
    .lead_permit_l0      (lead_permit_l0),
    .port_ready_l0       (port_ready_l0),
    .last_permit_l1      (last_permit_l1),
    .lead_permit_l1      (lead_permit_l1),
    .port_ready_l1       (port_ready_l1),
    .beat_taken_l0       (beat_taken_l0),
    .beat_taken_l1       (beat_taken_l1),
    .last_taken_l0       (last_taken_l0),
    .last_taken_l1       (last_taken_l1),
    .drained_l0          (drained_l0),
    .drained_l1          (drained_l1),
    .open_l0             (open_l0),
    .open_l1             (open_l1),
    .hist_idle_l0        (hist_idle_l0),
    .hist_idle_l1        (hist_idle_l1),
    .hist_sat_l0         (hist_sat_l0),
    .hist_sat_l1         (hist_sat_l1),
    .hist_sat_clear_l0   (hist_sat_clear_l0),
    .hist_sat_clear_l1   (hist_sat_clear_l1),
    .hist_sel_l0         (hist_sel_l0),
    .hist_sel_l1         (hist_sel_l1),
    .hist_clear_l0       (hist_clear_l0),
    .hist_clear_l1       (hist_clear_l1),
    .clear_addr          (clear_addr),
    .store_done          (store_done),
    .store_open          (store_open),
    .store_wr_sel        (store_wr_sel),
    .store_rd_sel        (store_rd_sel),
    .peak_start          (peak_start),
    .peak_sel            (peak_sel),
    .peak_done           (peak_done),
    .peak_vtx_count      (peak_vtx_count),
    .peak_vtx_bins       (peak_vtx_bins),
    .assoc_start         (assoc_start),
    .cand_vtx_count      (cand_vtx_count),
    .cand_vtx_bins       (cand_vtx_bins),
    .cand_hist_sat       (cand_hist_sat),
    .assoc_done          (assoc_done),
    .assoc_pace_aged     (assoc_pace_aged),
    .jet_idle_l0         (jet_idle_l0),
    .jet_idle_l1         (jet_idle_l1),
    .jet_sat_l0          (jet_sat_l0),
    .jet_sat_l1          (jet_sat_l1),
    .jet_sat_clear_l0    (jet_sat_clear_l0),
    .jet_sat_clear_l1    (jet_sat_clear_l1),
    .jet_sel_l0          (jet_sel_l0),
    .jet_sel_l1          (jet_sel_l1),
    .jet_clear_l0        (jet_clear_l0),
    .jet_clear_l1        (jet_clear_l1),
    .search_start        (search_start),
    .search_sel          (search_sel),
    .search_done         (search_done),
    .bank_load           (bank_load),
    .form                (form),
    .form_jet_sat        (form_jet_sat),
    .record_free         (record_free),
    .record_sent         (record_sent),
    .status_core_ready   (status_core_ready),
    .status_busy         (status_busy),
    .status_record_count (status_record_count)
  );

  // Record
  vtx_record u_record (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bank_load   (bank_load),
    .vtx_slots   (vtx_slots),
    .sum_sat     (sum_sat),
    .vtx_count   (cand_vtx_count),
    .hist_sat    (cand_hist_sat),
    .form        (form),
    .seeds       (seeds),
    .seed_sat    (seed_sat),
    .jet_sat     (form_jet_sat),
    .seed_min    (cfg_seed_min),
    .record_free (record_free),
    .record_sent (record_sent),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready)
  );

endmodule
