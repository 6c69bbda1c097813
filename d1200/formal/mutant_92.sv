// Mutant 92 against the frozen track store

module track_store_mutant_92 (
  input  logic         clk,
  input  logic         rst,

  input  logic         lane_valid_l0,
  input  logic         lane_last_l0,
  input  logic [95:0]  lane_data_l0,
  input  logic         lane_valid_l1,
  input  logic         lane_last_l1,
  input  logic [95:0]  lane_data_l1,
  input  logic         port_rst,
  input  logic [7:0]   cfg_chi2_rphi_max,
  input  logic [7:0]   cfg_chi2_rz_max,
  input  logic [2:0]   cfg_stub_min,
  input  logic [15:0]  cfg_pt_min,
  input  logic [239:0] cfg_eta_edges,
  input  logic [1:0]   lane_enable,
  input  logic [1:0]   last_permit,
  input  logic [1:0]   lead_permit,

  input  logic         open,
  input  logic         wr_sel,
  input  logic         rd_sel,
  input  logic         tb_rd_en,
  input  logic [7:0]   tb_rd_addr
);

  // Functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // Clock and reset
  // Nothing is checked before the first reset edge.
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  clock_alternates u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  // Lanes
  logic [1:0]  space;
  logic [1:0]  issue;
  logic [1:0]  issue_last;
  logic [1:0]  field_valid;
  logic [1:0]  field_last;
  logic [63:0] field [2];
  logic [1:0]  holding;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        lane_ready;
    logic        lane_last_ready;
    logic        port_ready;
    logic        beat_taken;
    logic        last_taken;
    logic        drained;
    logic        upd_valid;
    logic [7:0]  upd_bin;
    logic [8:0]  upd_weight;

    vtx_lane_in u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .lane_valid        (lane == 0 ? lane_valid_l0 : lane_valid_l1),
      .lane_last         (lane == 0 ? lane_last_l0 : lane_last_l1),
      .lane_data         (lane == 0 ? lane_data_l0 : lane_data_l1),
      .port_rst          (port_rst),
      .lane_ready        (lane_ready),
      .lane_last_ready   (lane_last_ready),
      .cfg_chi2_rphi_max (cfg_chi2_rphi_max),
      .cfg_chi2_rz_max   (cfg_chi2_rz_max),
      .cfg_stub_min      (cfg_stub_min),
      .cfg_pt_min        (cfg_pt_min),
      .cfg_eta_edges     (cfg_eta_edges),
      .lane_enable       (lane_enable[lane]),
      .last_permit       (last_permit[lane]),
      .lead_permit       (lead_permit[lane]),
      .port_ready        (port_ready),
      .beat_taken        (beat_taken),
      .last_taken        (last_taken),
      .open              (open),
      .drained           (drained),
      .space             (space[lane]),
      .issue             (issue[lane]),
      .issue_last        (issue_last[lane]),
      .field_valid       (field_valid[lane]),
      .field_last        (field_last[lane]),
      .field             (field[lane]),
      .upd_valid         (upd_valid),
      .upd_bin           (upd_bin),
      .upd_weight        (upd_weight)
    );

    assign holding[lane] = u_lane.holding;

    // keep the copies of the skid flag alike, so that issue equals issue_lane
    always_comb begin
      if (reset_seen) begin
        assert (u_lane.skid_held == u_lane.head_in_skid);
      end
    end
  end

  // Frozen track store
  logic         frozen_store_done;
  logic [8:0]   frozen_pair_count;
  logic [8:0]   frozen_stored_count;
  logic [127:0] frozen_tb_rd_data;

  vtx_track_store u_frozen (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_l0       (issue[0]),
    .issue_last_l0  (issue_last[0]),
    .issue_l1       (issue[1]),
    .issue_last_l1  (issue_last[1]),
    .space_l0       (space[0]),
    .space_l1       (space[1]),
    .field_valid_l0 (field_valid[0]),
    .field_last_l0  (field_last[0]),
    .field_l0       (field[0]),
    .field_valid_l1 (field_valid[1]),
    .field_last_l1  (field_last[1]),
    .field_l1       (field[1]),
    .open           (open),
    .wr_sel         (wr_sel),
    .store_done     (frozen_store_done),
    .rd_sel         (rd_sel),
    .pair_count     (frozen_pair_count),
    .stored_count   (frozen_stored_count),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (frozen_tb_rd_data)
  );

  // Skew invariant of the frozen store
  // The skew wraps only after 512 lone issues of one lane, which the lanes
  // here are not bounded against, so each limit holds while the other lane
  // has not ended. A lane that has ended holds, and its space is not read.
  logic signed [9:0] ahead;
  logic [1:0]        issued_last;

  assign ahead = u_frozen.ahead;
  assign issued_last = u_frozen.issued_last;

  always_comb begin
    if (reset_seen) begin
      assert (issued_last[1] || space[1] == (issued_last[0] || ahead > -10'sd8));
      assert (issued_last[0] || space[0] == (issued_last[1] || ahead < 10'sd8));
      assert (!(ahead < -10'sd8) || issued_last[0] || issued_last[1]);
      assert (!(ahead > 10'sd8) || issued_last[0] || issued_last[1]);
      assert (!issued_last[0] || holding[0]);
      assert (!issued_last[1] || holding[1]);
      assert (!issued_last[0] || !issue[0]);
    end
  end

`ifdef REACH
  // Skew states that the invariant speaks of
  always_comb begin
    if (reset_seen && !rst) begin
      cover (ahead == -10'sd8 && !issued_last[0]);
      cover (ahead < -10'sd8 && issued_last[0] && !issued_last[1]);
      cover (ahead > 10'sd8 && issued_last[1] && !issued_last[0]);
    end
  end
`endif

`ifdef MUTANT
  // Mutated track store
  logic [1:0]   mutant_space;
  logic         mutant_store_done;
  logic [8:0]   mutant_pair_count;
  logic [8:0]   mutant_stored_count;
  logic [127:0] mutant_tb_rd_data;

  vtx_track_store_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_l0       (issue[0]),
    .issue_last_l0  (issue_last[0]),
    .issue_l1       (issue[1]),
    .issue_last_l1  (issue_last[1]),
    .space_l0       (mutant_space[0]),
    .space_l1       (mutant_space[1]),
    .field_valid_l0 (field_valid[0]),
    .field_last_l0  (field_last[0]),
    .field_l0       (field[0]),
    .field_valid_l1 (field_valid[1]),
    .field_last_l1  (field_last[1]),
    .field_l1       (field[1]),
    .open           (open),
    .wr_sel         (wr_sel),
    .store_done     (mutant_store_done),
    .rd_sel         (rd_sel),
    .pair_count     (mutant_pair_count),
    .stored_count   (mutant_stored_count),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (mutant_tb_rd_data)
  );

  // Registers of both stores
  // Registers without a reset power up alike in both copies.
  logic state_equal;
  logic [1:0] lane_equal;
  logic [1:0] count_equal;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_state
    logic [7:0] entry_equal;
    logic [7:0] slot_equal;

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      assign entry_equal[entry] = u_frozen.g_lane[lane].g_entry[entry].entry_marks
                               == u_mutant.g_lane[lane].g_entry[entry].entry_marks;
      assign slot_equal[entry] = u_frozen.g_lane[lane].g_slot[entry].slot_fields
                              == u_mutant.g_lane[lane].g_slot[entry].slot_fields;
    end

    assign lane_equal[lane] = (&entry_equal) && (&slot_equal)
                           && u_frozen.g_lane[lane].track_write_ptr == u_mutant.g_lane[lane].track_write_ptr
                           && u_frozen.g_lane[lane].track_read_ptr == u_mutant.g_lane[lane].track_read_ptr
                           && u_frozen.write_ptr[lane] == u_mutant.write_ptr[lane]
                           && u_frozen.read_ptr[lane] == u_mutant.read_ptr[lane]
                           && u_frozen.fill[lane] == u_mutant.fill[lane]
                           && u_frozen.g_half[lane].half_fields == u_mutant.g_half[lane].half_fields;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy_state
    assign count_equal[copy] = u_frozen.g_count[copy].count_pairs == u_mutant.g_count[copy].count_pairs
                            && u_frozen.g_count[copy].count_stored == u_mutant.g_count[copy].count_stored;
  end

  assign state_equal = (&lane_equal) && (&count_equal)
                    && u_frozen.ahead == u_mutant.ahead
                    && u_frozen.issued_last == u_mutant.issued_last
                    && u_frozen.space_l0 == u_mutant.space_l0
                    && u_frozen.ended == u_mutant.ended
                    && u_frozen.word_track_valid == u_mutant.word_track_valid
                    && u_frozen.word_addr == u_mutant.word_addr
                    && u_frozen.pair_index == u_mutant.pair_index
                    && u_frozen.stored_index == u_mutant.stored_index
                    && u_frozen.word_valid == u_mutant.word_valid
                    && u_frozen.unit_busy == u_mutant.unit_busy;

  // Pins of each track buffer copy
  // Both copies hold the same macro behind the same gate, so equal pins
  // give equal reads.
  logic buffer_pins_equal;

  assign buffer_pins_equal = u_frozen.u_trkbuf_a.en == u_mutant.u_trkbuf_a.en
                          && u_frozen.u_trkbuf_a.wr_en == u_mutant.u_trkbuf_a.wr_en
                          && u_frozen.u_trkbuf_a.addr == u_mutant.u_trkbuf_a.addr
                          && u_frozen.u_trkbuf_a.wr_data == u_mutant.u_trkbuf_a.wr_data
                          && u_frozen.u_trkbuf_b.en == u_mutant.u_trkbuf_b.en
                          && u_frozen.u_trkbuf_b.wr_en == u_mutant.u_trkbuf_b.wr_en
                          && u_frozen.u_trkbuf_b.addr == u_mutant.u_trkbuf_b.addr
                          && u_frozen.u_trkbuf_b.wr_data == u_mutant.u_trkbuf_b.wr_data;

  // Outputs of both stores
  // Both copies start alike, so their registers agree from the first step.
  // After the first reset space_l1 may differ only while the frozen store
  // has seen lane 1's last beat, when lane 1 holds and its issue ignores
  // space.
  always_comb begin
    if (!started) begin
      assume (state_equal && mutant_space == space);
    end
    assert (state_equal);
    assert (buffer_pins_equal);
    assert (mutant_space[0] == space[0]);
    assert (mutant_store_done == frozen_store_done);
    assert (mutant_pair_count == frozen_pair_count);
    assert (mutant_stored_count == frozen_stored_count);
    if (reset_seen) begin
      assert (mutant_space[1] == space[1] || issued_last[1]);
      assert (mutant_space[1] == space[1] || holding[1]);
    end
  end
`endif

endmodule
