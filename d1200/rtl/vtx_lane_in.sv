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
  logic last_ok_d;
  logic ready_next;

  // Refuse beats in the reset's first cycle, before ready_q has cleared.
  // The finder applies last_ready to a last beat itself.
  assign lane_ready = ready_q & ~port_rst;
  assign lane_last_ready = last_ok_q & ~port_rst;
  assign port_ready = ready_q;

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
  logic       at_limit;
  logic       end_of_lane;
  logic [7:0] beat_count;
  logic [7:0] beat_count_next;
  logic       count_clock;

  // The permissions that decided the capture are one cycle old by now.
  assign taken = boundary_valid & ready_d & (~boundary_last | last_ok_d);
  assign at_limit = &beat_count;
  assign end_of_lane = boundary_last | at_limit;
  assign beat_taken = taken;
  assign last_taken = taken & end_of_lane;

  // count the lane's beats of the event, ending it at 256
  always_comb begin
    beat_count_next = beat_count;
    if (last_taken) begin
      beat_count_next = '0;
    end
    else if (taken) begin
      beat_count_next = beat_count + 8'd1;
    end
  end

  vtx_clock_gate u_gate_count (
    .clk         (unit_clock),
    .enable      (rst | taken),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst) begin
      beat_count <= '0;
    end
    else begin
      beat_count <= beat_count_next;
    end
  end

  // Skid buffer
  logic [76:0] skid_entry [2];
  logic        skid_clock [2];
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_empty;
  logic        available;
  logic        push;
  logic        pop;
  logic        holding;
  logic [76:0] head;

  assign skid_empty = skid_count == 2'd0;
  assign available = ~skid_empty | taken;
  assign issue = available & space & ~holding;
  assign head = skid_empty ? {end_of_lane, boundary_data} : skid_entry[skid_read_ptr];
  assign issue_last = issue & head[76];

  // A taken beat bypasses the skid when the pipeline takes it at once.
  assign push = taken & ~(skid_empty & issue);
  assign pop = issue & ~skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    vtx_clock_gate u_gate_skid (
      .clk         (unit_clock),
      .enable      (push & (skid_write_ptr == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[entry])
    );

    logic [76:0] entry_word;

    always_ff @(posedge skid_clock[entry]) begin
      entry_word <= {end_of_lane, boundary_data};
    end

    assign skid_entry[entry] = entry_word;
  end

  // step the skid pointers
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= '0;
    end
    else begin
      skid_write_ptr <= skid_write_ptr ^ push;
      skid_read_ptr <= skid_read_ptr ^ pop;
      skid_count <= skid_count_next;
    end
  end

  // hold after the lane's last beat until the next event opens
  logic holding_next;

  assign holding_next = (holding & ~open) | issue_last;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      last_ok_q <= 1'b0;
      ready_d <= 1'b0;
      last_ok_d <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      last_ok_q <= last_permit;
      ready_d <= ready_q;
      last_ok_d <= last_ok_q;
    end
  end

  // Derived fields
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

  assign trk_valid = head[0];
  assign pt = head[16:1];
  assign phi0 = head[28:17];
  assign tanl = head[44:29];
  assign z0 = head[56:45];
  assign chi2_rphi = head[64:57];
  assign chi2_rz = head[72:65];
  assign stub_count = head[75:73];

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

  // Derive stage
  logic        derive_valid;
  logic        derive_last;
  logic        derive_pass;
  logic [8:0]  derive_weight;
  logic [11:0] derive_z0;
  logic [11:0] derive_phi0;
  logic [3:0]  derive_window;
  logic [14:0] derive_above;
  logic        derive_clock;

  logic        derive_track_clock;

  vtx_clock_gate u_gate_derive (
    .clk         (unit_clock),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (derive_clock)
  );

  always_ff @(posedge derive_clock) begin
    derive_last <= head[76];
    derive_pass <= pass;
  end

  // load the track fields only for a valid track
  vtx_clock_gate u_gate_derive_track (
    .clk         (unit_clock),
    .enable      (issue & trk_valid),
    .test_enable (scan_en),
    .gated_clk   (derive_track_clock)
  );

  always_ff @(posedge derive_track_clock) begin
    derive_weight <= weight;
    derive_z0 <= z0;
    derive_phi0 <= phi0;
    derive_window <= window;
    derive_above <= above_edge;
  end

  // Field stage
  logic [3:0]  eta_bin;
  logic        field_stage_valid;
  logic        field_stage_last;
  logic [46:0] field_stage;
  logic        field_stage_pass;
  logic [45:0] field_stage_fields;
  logic        field_clock;

  // count the edges at or below tanl
  always_comb begin
    eta_bin = '0;
    for (int k = 0; k < 15; k++) begin
      eta_bin = eta_bin + {3'd0, derive_above[k]};
    end
  end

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
      derive_valid <= issue;
      field_stage_valid <= derive_valid;
    end
  end

  // Keep the unit clock while a stage holds a beat, or the skid buffer
  // holds one that may issue. Beats that wait in the skid buffer for the
  // next event's open leave the clock stopped.
  assign unit_busy_next = ((skid_count_next != 2'd0) & ~holding_next) | issue | derive_valid;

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
