// Lane input
module vtx_lane_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic         lane_last,
  // Bits 95:76 carry d0 and the hit pattern, which are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  lane_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         port_rst,
  output logic         lane_ready,
  output logic         lane_last_ready,

  input  logic [7:0]   cfg_chi2_rphi_max,
  input  logic [7:0]   cfg_chi2_rz_max,
  input  logic [2:0]   cfg_stub_min,
  input  logic [15:0]  cfg_pt_min,
  input  logic [239:0] cfg_eta_edges,

  input  logic         lane_enable,
  input  logic         last_permit,
  input  logic         lead_permit,
  output logic         port_ready,
  output logic         beat_taken,
  output logic         last_taken,
  input  logic         open,
  output logic         drained,

  input  logic         space,
  output logic         issue,
  output logic         issue_last,
  output logic         field_valid,
  output logic         field_last,
  output logic [63:0]  field,

  output logic         upd_valid,
  output logic [7:0]   upd_bin,
  output logic [8:0]   upd_weight
);

  // Port permissions
  logic ready_q;
  logic last_ok_q;
  logic ready_d;
  logic ready_next;

  // Refuse beats in the reset's first cycle, before ready_q has cleared.
  // The finder applies last_ready to a last beat itself.
  assign lane_ready = ready_q & ~port_rst;
  assign lane_last_ready = last_ok_q & ~port_rst;

  // The lead permission counts the beat now offered unless it is a last
  // beat that last_ready refuses.
  assign port_ready = ready_q & ~(lane_valid & lane_last & ~last_ok_q);

  // Boundary register
  logic        boundary_clock;
  logic        boundary_track_clock;
  logic        boundary_valid;
  logic        boundary_last;
  logic [75:0] boundary_data;
  logic        boundary_track_valid;
  logic [74:0] boundary_fields;

  vtx_clock_gate u_gate_boundary (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (boundary_clock)
  );

  // capture the pins while a beat can be taken
  always_ff @(posedge boundary_clock) begin
    boundary_valid <= lane_valid;
    boundary_last <= lane_last;
    boundary_track_valid <= lane_data[0];
  end

  // A null beat leaves the track fields as they were, because nothing
  // downstream reads them once trk_valid is clear.
  vtx_clock_gate u_gate_boundary_track (
    .clk         (clk),
    .enable      (ready_q & lane_valid & lane_data[0]),
    .test_enable (scan_en),
    .gated_clk   (boundary_track_clock)
  );

  always_ff @(posedge boundary_track_clock) begin
    boundary_fields <= lane_data[75:1];
  end

  assign boundary_data = {boundary_fields, boundary_track_valid};

  // Unit clock
  // The rest of the lane runs only while a new beat is in the boundary
  // register, or a beat in the skid buffer or pipeline can move.
  logic unit_clock;
  logic unit_busy;
  logic unit_busy_next;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | (boundary_valid & ready_d) | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Beat taken at the last edge
  logic       taken;
  logic       end_taken;
  logic       at_limit;
  logic       at_limit_next;
  logic       end_of_lane;
  logic [7:0] beat_count;
  logic [7:0] beat_count_next;
  logic       count_clock;

  assign end_of_lane = boundary_last | at_limit;
  assign end_taken = taken & end_of_lane;

  // count the lane's beats of the event, ending it at 256
  always_comb begin
    beat_count_next = beat_count;
    if (end_taken) begin
      beat_count_next = '0;
    end
    else if (taken) begin
      beat_count_next = beat_count + 8'd1;
    end
  end

  assign at_limit_next = taken ? (beat_count_next == 8'd255) : at_limit;

  vtx_clock_gate u_gate_count (
    .clk         (unit_clock),
    .enable      (rst | taken),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  // keep the 256th-beat flag beside the count
  always_ff @(posedge count_clock) begin
    if (rst) begin
      beat_count <= '0;
      at_limit <= 1'b0;
    end
    else begin
      beat_count <= beat_count_next;
      at_limit <= at_limit_next;
    end
  end

  // Derived fields of the captured beat
  // The cuts, eta compares and weight are formed from the boundary register
  // rather than the skid head. The compare results go past the head
  // multiplexer to the derive stage, so no compare follows the skid count.
  // A beat that waits in the skid buffer keeps the cut values of the cycle
  // after the edge that took it.
  logic        trk_valid;
  logic [15:0] pt;
  logic [11:0] phi0;
  logic [15:0] tanl;
  logic [11:0] z0;
  logic [7:0]  chi2_rphi;
  logic [7:0]  chi2_rz;
  logic [2:0]  stub_count;
  logic [4:0]  tanl_high;
  logic [3:0]  window;
  logic        pass;
  logic [8:0]  weight;
  logic [14:0] above_edge;

  assign trk_valid = boundary_data[0];
  assign pt = boundary_data[16:1];
  assign phi0 = boundary_data[28:17];
  assign tanl = boundary_data[44:29];
  assign z0 = boundary_data[56:45];
  assign chi2_rphi = boundary_data[64:57];
  assign chi2_rz = boundary_data[72:65];
  assign stub_count = boundary_data[75:73];

  // apply the quality cuts
  assign pass = trk_valid & (chi2_rphi <= cfg_chi2_rphi_max) & (chi2_rz <= cfg_chi2_rz_max)
              & (stub_count >= cfg_stub_min) & (pt >= cfg_pt_min);

  // saturate the weight at 127 GeV
  assign weight = (pt[15:3] > 13'd508) ? 9'd508 : pt[11:3];

  // take the window from bits 15:11 of |tanl|, clamped to 32767
  assign tanl_high = tanl[15] ? (~tanl[15:11] + 5'(tanl[10:0] == 11'd0)) : tanl[15:11];
  assign window = tanl_high[4] ? 4'hf : tanl_high[3:0];

  // compare tanl with each eta edge
  for (genvar k = 0; k < 15; k++) begin : g_edge
    assign above_edge[k] = $signed(tanl) >= $signed(cfg_eta_edges[16 * k +: 16]);
  end

  // Skid buffer
  logic [38:0] boundary_word;
  logic [15:0] boundary_flags;
  logic [38:0] skid_word [2];
  logic        skid_pass [2];
  logic [3:0]  skid_eta [2];
  logic        skid_clock [2];
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic        flags_read_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_empty;
  logic        skid_held;
  logic        head_in_skid;
  logic        issue_lane;
  logic        push;
  logic        pop;
  logic        holding;
  logic [38:0] head;
  logic        head_last;
  logic [3:0]  head_window;
  logic [11:0] head_phi0;
  logic [11:0] head_z0;
  logic [8:0]  head_weight;
  logic        head_track_valid;

  assign boundary_word = {end_of_lane, window, phi0, z0, weight, trk_valid};
  assign boundary_flags = {above_edge, pass};

  // issue a beat from the skid head, or from the boundary register at once
  // The track store's issue and the lane's own copy come from separate
  // registers that hold the same value, so that each has few loads. The
  // head multiplexer takes its select from the second.
  assign skid_empty = ~skid_held;
  assign issue = (skid_held | taken) & space & ~holding;
  assign issue_lane = (head_in_skid | taken) & space & ~holding;
  assign issue_last = issue & head_last;

  assign head = head_in_skid ? skid_word[skid_read_ptr] : boundary_word;
  assign {head_last, head_window, head_phi0, head_z0, head_weight, head_track_valid} = head;

  // A taken beat bypasses the skid when the pipeline takes it at once.
  assign push = taken & ~(skid_empty & issue_lane);
  assign pop = issue_lane & ~skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    vtx_clock_gate u_gate_skid (
      .clk         (unit_clock),
      .enable      (push & (skid_write_ptr == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[entry])
    );

    logic [54:0] entry_word;

    always_ff @(posedge skid_clock[entry]) begin
      entry_word <= {boundary_flags, boundary_word};
    end

    assign skid_pass[entry] = entry_word[39];
    assign skid_word[entry] = entry_word[38:0];

    // count the edges at or below tanl
    always_comb begin
      skid_eta[entry] = '0;
      for (int k = 40; k < 55; k++) begin
        skid_eta[entry] = skid_eta[entry] + {3'd0, entry_word[k]};
      end
    end
  end

  // step the skid pointers
  // The head multiplexer and the compare results read the skid through
  // separate copies of the read pointer, so that neither has many loads.
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      flags_read_ptr <= 1'b0;
      skid_count <= '0;
      skid_held <= 1'b0;
      head_in_skid <= 1'b0;
    end
    else begin
      skid_write_ptr <= skid_write_ptr ^ push;
      skid_read_ptr <= skid_read_ptr ^ pop;
      flags_read_ptr <= flags_read_ptr ^ pop;
      skid_count <= skid_count_next;
      skid_held <= skid_count_next != 2'd0;
      head_in_skid <= skid_count_next != 2'd0;
    end
  end

  // hold after the lane's last beat until the next event opens
  logic holding_next;

  assign holding_next = (holding & ~open) | (issue_lane & head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end
    else begin
      holding <= holding_next;
    end
  end

  // Ready for the next cycle
  logic near_limit;

  // Ready assumes that the beat now offered is taken, and the 256th beat
  // of a lane needs the same permission as a last beat.
  assign near_limit = (beat_count_next == 8'd255) | (ready_q & (beat_count_next == 8'd254));

  always_comb begin
    ready_next = lane_enable & lead_permit;
    if (skid_count_next == 2'd2) begin
      ready_next = 1'b0;
    end
    if (skid_count_next == 2'd1 && ready_q) begin
      ready_next = 1'b0;
    end
    if (near_limit && !last_permit) begin
      ready_next = 1'b0;
    end
  end

  // register the permissions
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      last_ok_q <= 1'b0;
      ready_d <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      last_ok_q <= last_permit;
      ready_d <= ready_q;
    end
  end

  // Decide the transfer with the capture
  // The finder applies last_ready itself, so a beat is taken on the edge at
  // which valid and ready are 1 and, for a last beat, last_ready as well.
  // The event controller gets copies of taken of its own, so that its lead
  // and admission logic starts from flip-flops with few loads.
  logic capture;
  logic beat_taken_q;
  logic last_taken_q;
  logic taken_clock;

  assign capture = ready_q & lane_valid & (~lane_last | last_ok_q);

  vtx_clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (rst | ready_q | taken),
    .test_enable (scan_en),
    .gated_clk   (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    if (rst) begin
      taken <= 1'b0;
      beat_taken_q <= 1'b0;
      last_taken_q <= 1'b0;
    end
    else begin
      taken <= capture;
      beat_taken_q <= capture;
      last_taken_q <= capture & (lane_last | at_limit_next);
    end
  end

  assign beat_taken = beat_taken_q;
  assign last_taken = last_taken_q;

  // Derive stage
  // A beat from the boundary register keeps its compare results, which are
  // counted in the field stage. A beat from the skid head brings its eta
  // bin, counted from the compares registered at the push.
  logic        derive_valid;
  logic        derive_last;
  logic        derive_from_skid;
  logic        derive_pass_boundary;
  logic        derive_pass_skid;
  logic        derive_pass;
  logic [8:0]  derive_weight;
  logic [11:0] derive_z0;
  logic [11:0] derive_phi0;
  logic [3:0]  derive_window;
  logic [14:0] derive_above;
  logic [3:0]  derive_eta_skid;
  logic        derive_clock;
  logic        derive_track_clock;

  vtx_clock_gate u_gate_derive (
    .clk         (unit_clock),
    .enable      (issue_lane),
    .test_enable (scan_en),
    .gated_clk   (derive_clock)
  );

  always_ff @(posedge derive_clock) begin
    derive_last <= head_last;
    derive_from_skid <= head_in_skid;
    derive_pass_boundary <= pass;
    derive_pass_skid <= skid_pass[flags_read_ptr];
  end

  // load the track fields only for a valid track
  vtx_clock_gate u_gate_derive_track (
    .clk         (unit_clock),
    .enable      (issue_lane & head_track_valid),
    .test_enable (scan_en),
    .gated_clk   (derive_track_clock)
  );

  always_ff @(posedge derive_track_clock) begin
    derive_weight <= head_weight;
    derive_z0 <= head_z0;
    derive_phi0 <= head_phi0;
    derive_window <= head_window;
    derive_above <= above_edge;
    derive_eta_skid <= skid_eta[flags_read_ptr];
  end

  assign derive_pass = derive_from_skid ? derive_pass_skid : derive_pass_boundary;

  // Field stage
  logic [3:0]  eta_count;
  logic [3:0]  eta_bin;
  logic        field_stage_valid;
  logic        field_stage_last;
  logic [46:0] field_stage;
  logic        field_stage_pass;
  logic [45:0] field_stage_fields;
  logic        field_clock;

  // count the edges at or below tanl
  always_comb begin
    eta_count = '0;
    for (int k = 0; k < 15; k++) begin
      eta_count = eta_count + {3'd0, derive_above[k]};
    end
  end

  assign eta_bin = derive_from_skid ? derive_eta_skid : eta_count;

  logic        field_track_clock;

  vtx_clock_gate u_gate_field (
    .clk         (unit_clock),
    .enable      (derive_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_stage_last <= derive_last;
    field_stage_pass <= derive_pass;
  end

  // A failed or null track is stored with its valid bit clear, and its
  // other bits are never read, so they keep the last passing track's.
  vtx_clock_gate u_gate_field_track (
    .clk         (unit_clock),
    .enable      (derive_valid & derive_pass),
    .test_enable (scan_en),
    .gated_clk   (field_track_clock)
  );

  always_ff @(posedge field_track_clock) begin
    field_stage_fields <= {derive_phi0[11:7], eta_bin, derive_window, derive_phi0, derive_weight, derive_z0};
  end

  assign field_stage = {field_stage_fields, field_stage_pass};

  // step the stage valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      derive_valid <= 1'b0;
      field_stage_valid <= 1'b0;
    end
    else begin
      derive_valid <= issue_lane;
      field_stage_valid <= derive_valid;
    end
  end

  // Keep the unit clock while a stage holds a beat, or the skid buffer
  // holds one that may issue. Beats that wait in the skid buffer for the
  // next event's open leave the clock stopped.
  assign unit_busy_next = ((skid_count_next != 2'd0) & ~holding_next) | issue_lane | derive_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end
    else begin
      unit_busy <= unit_busy_next;
    end
  end

  // Outputs to the track store and the histogram
  assign drained = holding & ~derive_valid & ~field_stage_valid;
  assign field_valid = field_stage_valid;
  assign field_last = field_stage_last;
  assign field = {17'd0, field_stage};
  assign upd_valid = field_stage_valid & field_stage[0];
  assign upd_bin = {~field_stage[12], field_stage[11:5]};
  assign upd_weight = field_stage[21:13];

endmodule
