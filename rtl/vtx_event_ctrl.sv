// Event controller
module vtx_event_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic        lane_enable_l0,
  output logic        lane_enable_l1,
  output logic        last_permit_l0,
  output logic        last_permit_l1,
  output logic        lead_permit_l0,
  output logic        lead_permit_l1,
  input  logic        port_ready_l0,
  input  logic        port_ready_l1,
  input  logic        beat_taken_l0,
  input  logic        beat_taken_l1,
  input  logic        last_taken_l0,
  input  logic        last_taken_l1,
  input  logic        drained_l0,
  input  logic        drained_l1,
  output logic        open_l0,
  output logic        open_l1,

  input  logic        hist_idle_l0,
  input  logic        hist_idle_l1,
  input  logic [1:0]  hist_sat_l0,
  input  logic [1:0]  hist_sat_l1,
  output logic [1:0]  hist_sat_clear_l0,
  output logic [1:0]  hist_sat_clear_l1,
  output logic        hist_sel_l0,
  output logic        hist_sel_l1,
  output logic        hist_clear_l0,
  output logic        hist_clear_l1,
  output logic [6:0]  clear_addr,

  input  logic        store_done,
  output logic        store_open,
  output logic        store_wr_sel,
  output logic        store_rd_sel,

  output logic        peak_start,
  output logic        peak_sel,
  input  logic        peak_done,
  input  logic [2:0]  peak_vtx_count,
  input  logic [31:0] peak_vtx_bins,

  output logic        assoc_start,
  output logic [2:0]  cand_vtx_count,
  output logic [31:0] cand_vtx_bins,
  output logic        cand_hist_sat,
  input  logic        assoc_done,

  input  logic        jet_idle_l0,
  input  logic        jet_idle_l1,
  input  logic [1:0]  jet_sat_l0,
  input  logic [1:0]  jet_sat_l1,
  output logic [1:0]  jet_sat_clear_l0,
  output logic [1:0]  jet_sat_clear_l1,
  output logic        jet_sel_l0,
  output logic        jet_sel_l1,
  output logic        jet_clear_l0,
  output logic        jet_clear_l1,

  output logic        search_start,
  output logic        search_sel,
  input  logic        search_done,

  output logic [1:0]  bank_load,
  output logic        form,
  output logic        form_jet_sat,
  input  logic        record_free,
  input  logic        record_sent,

  output logic        status_core_ready,
  output logic        status_busy,
  output logic [15:0] status_record_count
);

  // Unit clock
  // The controller's groups take a clock only in a cycle in which one of
  // them changes. The phase bit and the gap counter stay off this gate.
  logic unit_clock;
  logic unit_enable;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Memory clear after reset
  logic       clearing;
  logic [6:0] clear_count;
  logic       clear_clock;
  logic       core_ready;

  vtx_clock_gate u_gate_clear (
    .clk         (unit_clock),
    .enable      (rst | clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clock)
  );

  // write every address of the two-port memories once
  always_ff @(posedge clear_clock) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end
    else begin
      clearing <= clear_count != 7'd127;
      clear_count <= clear_count + 7'd1;
    end
  end

  assign hist_clear_l0 = clearing;
  assign hist_clear_l1 = clearing;
  assign jet_clear_l0 = clearing;
  assign jet_clear_l1 = clearing;
  assign clear_addr = clear_count;

  // free the lanes once the clear is over
  logic ready_clock;
  logic ready_enable;

  assign ready_enable = rst | clearing | ~core_ready | ~status_core_ready;

  vtx_clock_gate u_gate_ready (
    .clk         (unit_clock),
    .enable      (ready_enable),
    .test_enable (scan_en),
    .gated_clk   (ready_clock)
  );

  always_ff @(posedge ready_clock) begin
    if (rst) begin
      core_ready <= 1'b0;
      lane_enable_l0 <= 1'b0;
      lane_enable_l1 <= 1'b0;
    end
    else begin
      core_ready <= ~clearing;
      lane_enable_l0 <= ~clearing;
      lane_enable_l1 <= ~clearing;
    end
  end

  // Event sequence numbers, modulo 8
  logic [2:0] port_count;
  logic [2:0] in_count;
  logic [2:0] peak_count;
  logic [2:0] assoc_count;
  logic [2:0] assoc_done_count;
  logic [2:0] written_count;
  logic [2:0] search_count;
  logic [2:0] search_done_count;
  logic [2:0] form_count;

  // Starts decided this cycle
  logic       open_go;
  logic       peak_go;
  logic       assoc_go;
  logic       search_go;
  logic       form_go;

  // Admission of last beats
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic       event_end;
  logic [7:0] gap;
  logic       phase;
  logic       admit;
  logic [2:0] port_lead;

  // The event ends on the edge that takes the later of its two last beats.
  assign event_end = (pending[0] | last_taken_l0) & (pending[1] | last_taken_l1);
  assign pending_next[0] = (pending[0] | last_taken_l0) & ~event_end;
  assign pending_next[1] = (pending[1] | last_taken_l1) & ~event_end;

  // A permission given now is used on the edge after next, so a gap of
  // 134 here is 136 cycles at that edge. The jet map copy of the event is
  // free once every jet search but the previous event's has finished, and
  // the earlier copies are free by then too.
  assign port_lead = port_count - search_done_count;
  assign admit = core_ready & (gap == 8'd134) & (port_lead <= 3'd1) & ~event_end;

  // Permission alternates with the phase, because a last beat taken on an
  // edge is only seen one cycle later in the boundary register.
  assign last_permit_l0 = admit & ~pending_next[0] & ~phase;
  assign last_permit_l1 = admit & ~pending_next[1] & ~phase;

  // The phase runs on every edge, the gap only while it counts, and the
  // rest moves only with a last beat.
  logic admission_clock;
  logic admission_enable;
  logic gap_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end
    else begin
      phase <= ~phase;
    end
  end

  assign admission_enable = rst | last_taken_l0 | last_taken_l1;

  vtx_clock_gate u_gate_admission (
    .clk         (unit_clock),
    .enable      (admission_enable),
    .test_enable (scan_en),
    .gated_clk   (admission_clock)
  );

  always_ff @(posedge admission_clock) begin
    if (rst) begin
      pending <= '0;
      port_count <= '0;
    end
    else begin
      pending <= pending_next;
      port_count <= port_count + 3'(event_end);
    end
  end

  // The gap counts on every edge for 134 cycles after each event, so its
  // gate sits on clk to keep the unit clock still meanwhile.
  vtx_clock_gate u_gate_gap (
    .clk         (clk),
    .enable      (rst | last_taken_l0 | last_taken_l1 | (gap != 8'd134)),
    .test_enable (scan_en),
    .gated_clk   (gap_clock)
  );

  always_ff @(posedge gap_clock) begin
    if (rst) begin
      gap <= 8'd134;
    end
    else if (event_end) begin
      gap <= 8'd1;
    end
    else if (gap != 8'd134) begin
      gap <= gap + 8'd1;
    end
  end

  // Lead of one lane over the other at the port
  logic signed [5:0] lead;
  logic signed [5:0] lead_step;
  logic signed [5:0] lead_next;
  logic [3:0]        next_beats [2];
  logic [3:0]        next_beats_next [2];
  logic [4:0]        ahead [2];
  logic [1:0]        taken_now;
  logic [1:0]        taken_next;
  logic              active;

  // Beats that a lane takes after its own last belong to the next event.
  // They count fully against the lane, while the beats of the current event
  // count only as far as they exceed the other lane's.
  assign taken_now = {beat_taken_l1 & ~pending[1], beat_taken_l0 & ~pending[0]};
  assign taken_next = {beat_taken_l1 & pending[1], beat_taken_l0 & pending[0]};
  assign lead_step = lead + 6'(taken_now[0]) - 6'(taken_now[1]);

  always_comb begin
    if (event_end) begin
      lead_next = 6'(next_beats[0]) + 6'(taken_next[0]) - 6'(next_beats[1]) - 6'(taken_next[1]);
      next_beats_next[0] = '0;
      next_beats_next[1] = '0;
    end
    else begin
      lead_next = lead_step;
      if (lead_step > 6'sd15) begin
        lead_next = 6'sd15;
      end
      if (lead_step < -6'sd15) begin
        lead_next = -6'sd15;
      end
      next_beats_next[0] = next_beats[0] + 4'(taken_next[0]);
      next_beats_next[1] = next_beats[1] + 4'(taken_next[1]);
    end
  end

  // A lane that has not ended is never ahead once the other lane has.
  always_comb begin
    ahead[0] = '0;
    ahead[1] = '0;
    if (!pending_next[1] && lead_next > 6'sd0) begin
      ahead[0] = 5'(lead_next);
    end
    if (!pending_next[0] && lead_next < 6'sd0) begin
      ahead[1] = 5'(-lead_next);
    end
    if (pending_next[0]) begin
      ahead[0] = ahead[0] + {1'b0, next_beats_next[0]};
    end
    if (pending_next[1]) begin
      ahead[1] = ahead[1] + {1'b0, next_beats_next[1]};
    end
  end

  // The lane's ready assumes the beat now offered is taken as well.
  assign lead_permit_l0 = (ahead[0] + 5'(port_ready_l0)) <= 5'd7;
  assign lead_permit_l1 = (ahead[1] + 5'(port_ready_l1)) <= 5'd7;

  // The lead changes only while the lanes take beats out of step and it
  // is off its limit, at an event's end, or with a beat of the next event.
  logic beat_clock;
  logic lead_enable;
  logic lead_up;
  logic lead_down;

  assign lead_up = taken_now[0] & ~taken_now[1] & (lead != 6'sd15);
  assign lead_down = taken_now[1] & ~taken_now[0] & (lead != -6'sd15);
  assign lead_enable = rst | event_end | lead_up | lead_down | (|taken_next) | (~active & (|taken_now));

  vtx_clock_gate u_gate_lead (
    .clk         (unit_clock),
    .enable      (lead_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (rst) begin
      lead <= '0;
      next_beats[0] <= '0;
      next_beats[1] <= '0;
    end
    else begin
      lead <= lead_next;
      next_beats[0] <= next_beats_next[0];
      next_beats[1] <= next_beats_next[1];
    end
  end

  // Events downstream of the lanes
  logic in_flag;
  logic in_detect;
  logic [2:0] open_lead;

  // An event is in when both lanes hold after its last beat, their
  // pipelines and histogram fills are empty and its words are written.
  assign in_detect = ~in_flag & drained_l0 & drained_l1 & hist_idle_l0 & hist_idle_l1 & store_done;

  // Open the next event once its histogram and track buffer copies are
  // free. The lanes and the track store take the open in the same cycle,
  // because a track buffer copy is the bound on the event rate.
  assign open_lead = in_count - assoc_done_count - 3'(assoc_done);
  assign open_go = in_flag & (open_lead <= 3'd1);
  assign open_l0 = open_go;
  assign open_l1 = open_go;
  assign store_open = open_go;

  logic in_clock;
  logic in_enable;

  assign in_enable = rst | in_detect | open_go;

  vtx_clock_gate u_gate_in (
    .clk         (unit_clock),
    .enable      (in_enable),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    if (rst) begin
      in_flag <= 1'b0;
      in_count <= '0;
      hist_sel_l0 <= 1'b0;
      hist_sel_l1 <= 1'b0;
      store_wr_sel <= 1'b0;
    end
    else begin
      in_flag <= (in_flag & ~open_go) | in_detect;
      in_count <= in_count + 3'(in_detect);
      hist_sel_l0 <= hist_sel_l0 ^ open_go;
      hist_sel_l1 <= hist_sel_l1 ^ open_go;
      store_wr_sel <= store_wr_sel ^ open_go;
    end
  end

  // Peak scan
  logic peak_busy;
  logic peak_pending;
  logic peak_sat;
  logic peak_sat_now;
  logic peak_ready;
  logic peak_sat_clock;

  // Each start may follow the step before it in the same cycle.
  assign peak_go = ~peak_busy & ~peak_pending & ((in_count + 3'(in_detect)) != peak_count);
  assign peak_ready = peak_pending | peak_done;
  assign peak_sat_now = peak_done ? (hist_sat_l0[peak_sel] | hist_sat_l1[peak_sel]) : peak_sat;

  // The scan's flags change only as it starts or ends and as the
  // association takes its vertices.
  logic peak_clock;
  logic peak_enable;

  assign peak_enable = rst | peak_go | peak_start | peak_done | assoc_go | (|hist_sat_clear_l0);

  vtx_clock_gate u_gate_peak (
    .clk         (unit_clock),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    if (rst) begin
      peak_busy <= 1'b0;
      peak_pending <= 1'b0;
      peak_count <= '0;
      peak_start <= 1'b0;
      peak_sel <= 1'b0;
      hist_sat_clear_l0 <= '0;
      hist_sat_clear_l1 <= '0;
    end
    else begin
      peak_busy <= (peak_busy & ~peak_done) | peak_go;
      peak_pending <= peak_ready & ~assoc_go;
      peak_count <= peak_count + 3'(peak_go);
      peak_start <= peak_go;
      if (peak_go) begin
        peak_sel <= peak_count[0];
      end
      hist_sat_clear_l0 <= {peak_done & peak_sel, peak_done & ~peak_sel};
      hist_sat_clear_l1 <= {peak_done & peak_sel, peak_done & ~peak_sel};
    end
  end

  vtx_clock_gate u_gate_peak_sat (
    .clk         (unit_clock),
    .enable      (peak_done),
    .test_enable (scan_en),
    .gated_clk   (peak_sat_clock)
  );

  // take the copy's histogram flags as the scan ends
  always_ff @(posedge peak_sat_clock) begin
    peak_sat <= peak_sat_now;
  end

  // Association
  logic       assoc_busy;
  logic       assoc_drain;
  logic       drain_ready;
  logic       assoc_sel;
  logic [2:0] assoc_lead;
  logic [1:0] bank_full;
  logic       candidate_clock;

  // The association fills the jet map copy and the record bank of its
  // parity, so both must be free of the event two before.
  assign assoc_lead = assoc_count - search_done_count;
  assign assoc_go = ~assoc_busy & peak_ready & (assoc_lead <= 3'd1) & ~bank_full[assoc_count[0]];
  assign drain_ready = assoc_drain & jet_idle_l0 & jet_idle_l1;

  // The association's flags change only as it starts, ends or drains, and
  // the banks as they load or a record is formed.
  logic assoc_clock;
  logic assoc_enable;

  assign assoc_enable = rst | assoc_go | assoc_start | assoc_done | drain_ready | (|bank_load) | form_go;

  vtx_clock_gate u_gate_assoc (
    .clk         (unit_clock),
    .enable      (assoc_enable),
    .test_enable (scan_en),
    .gated_clk   (assoc_clock)
  );

  always_ff @(posedge assoc_clock) begin
    if (rst) begin
      assoc_busy <= 1'b0;
      assoc_drain <= 1'b0;
      assoc_count <= '0;
      assoc_done_count <= '0;
      written_count <= '0;
      assoc_start <= 1'b0;
      assoc_sel <= 1'b0;
      store_rd_sel <= 1'b0;
      jet_sel_l0 <= 1'b0;
      jet_sel_l1 <= 1'b0;
      bank_load <= '0;
      bank_full <= '0;
    end
    else begin
      assoc_busy <= (assoc_busy & ~drain_ready) | assoc_go;
      assoc_drain <= (assoc_drain & ~drain_ready) | assoc_done;
      assoc_count <= assoc_count + 3'(assoc_go);
      assoc_done_count <= assoc_done_count + 3'(assoc_done);
      written_count <= written_count + 3'(drain_ready);
      assoc_start <= assoc_go;
      if (assoc_go) begin
        assoc_sel <= assoc_count[0];
        store_rd_sel <= assoc_count[0];
        jet_sel_l0 <= assoc_count[0];
        jet_sel_l1 <= assoc_count[0];
      end
      bank_load <= {assoc_done & assoc_sel, assoc_done & ~assoc_sel};
      bank_full[0] <= (bank_full[0] & ~(form_go & ~form_count[0])) | (assoc_done & ~assoc_sel);
      bank_full[1] <= (bank_full[1] & ~(form_go & form_count[0])) | (assoc_done & assoc_sel);
    end
  end

  vtx_clock_gate u_gate_candidate (
    .clk         (unit_clock),
    .enable      (assoc_go),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  // hold the vertices for the association and the record
  always_ff @(posedge candidate_clock) begin
    cand_vtx_count <= peak_vtx_count;
    cand_vtx_bins <= peak_vtx_bins;
    cand_hist_sat <= peak_sat_now;
  end

  // Jet search
  logic search_busy;
  logic seed_pending;
  logic search_sat;
  logic search_sat_clock;
  logic seed_ready;

  assign search_go = ~search_busy & ~seed_pending & ((written_count + 3'(drain_ready)) != search_count);
  assign seed_ready = seed_pending | search_done;

  // The search's flags change only as it starts or ends and as the record
  // takes its seeds.
  logic search_clock;
  logic search_enable;

  assign search_enable = rst | search_go | search_start | search_done | form_go | (|jet_sat_clear_l0);

  vtx_clock_gate u_gate_search (
    .clk         (unit_clock),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock) begin
    if (rst) begin
      search_busy <= 1'b0;
      seed_pending <= 1'b0;
      search_count <= '0;
      search_done_count <= '0;
      search_start <= 1'b0;
      search_sel <= 1'b0;
      jet_sat_clear_l0 <= '0;
      jet_sat_clear_l1 <= '0;
    end
    else begin
      search_busy <= (search_busy & ~search_done) | search_go;
      seed_pending <= seed_ready & ~form_go;
      search_count <= search_count + 3'(search_go);
      search_done_count <= search_done_count + 3'(search_done);
      search_start <= search_go;
      if (search_go) begin
        search_sel <= search_count[0];
      end
      jet_sat_clear_l0 <= {search_go & search_count[0], search_go & ~search_count[0]};
      jet_sat_clear_l1 <= {search_go & search_count[0], search_go & ~search_count[0]};
    end
  end

  vtx_clock_gate u_gate_search_sat (
    .clk         (unit_clock),
    .enable      (search_go),
    .test_enable (scan_en),
    .gated_clk   (search_sat_clock)
  );

  // take the copy's map flags as the search starts
  always_ff @(posedge search_sat_clock) begin
    search_sat <= jet_sat_l0[search_count[0]] | jet_sat_l1[search_count[0]];
  end

  // Record
  assign form_go = seed_ready & record_free & ~form;
  assign form_jet_sat = search_sat;

  logic form_clock;
  logic form_enable;

  assign form_enable = rst | form | form_go;

  vtx_clock_gate u_gate_form (
    .clk         (unit_clock),
    .enable      (form_enable),
    .test_enable (scan_en),
    .gated_clk   (form_clock)
  );

  always_ff @(posedge form_clock) begin
    if (rst) begin
      form <= 1'b0;
      form_count <= '0;
    end
    else begin
      form <= form_go;
      form_count <= form_count + 3'(form_go);
    end
  end

  // Status
  logic        next_active;
  logic [15:0] sent_count;
  logic        sent_clock;
  logic        sent_enable;
  logic        busy_next;
  logic        busy_last;
  logic        status_enable;

  // A beat that a lane takes after its own last belongs to the next event.
  assign sent_enable = rst | record_sent;

  always_ff @(posedge beat_clock) begin
    if (rst) begin
      active <= 1'b0;
      next_active <= 1'b0;
    end
    else if (event_end) begin
      active <= next_active | (beat_taken_l0 & pending[0]) | (beat_taken_l1 & pending[1]);
      next_active <= 1'b0;
    end
    else begin
      active <= active | (beat_taken_l0 & ~pending[0]) | (beat_taken_l1 & ~pending[1]);
      next_active <= next_active | (beat_taken_l0 & pending[0]) | (beat_taken_l1 & pending[1]);
    end
  end

  vtx_clock_gate u_gate_sent (
    .clk         (unit_clock),
    .enable      (sent_enable),
    .test_enable (scan_en),
    .gated_clk   (sent_clock)
  );

  always_ff @(posedge sent_clock) begin
    if (rst) begin
      sent_count <= '0;
    end
    else begin
      sent_count <= sent_count + 16'd1;
    end
  end

  assign busy_next = active | next_active | (port_count != sent_count[2:0]);
  assign status_record_count = sent_count;

  assign unit_enable = ready_enable | admission_enable | lead_enable | in_enable | peak_enable | peak_done
                     | assoc_enable | search_enable | form_enable | sent_enable | status_enable;

  // The register file samples on every second edge, so busy falls only
  // after two idle cycles and never shows a one-cycle gap.
  always_ff @(posedge ready_clock) begin
    if (rst) begin
      status_core_ready <= 1'b0;
    end
    else begin
      status_core_ready <= core_ready;
    end
  end

  logic status_clock;

  // clock the busy flags only when one of them changes
  assign status_enable = rst | (busy_next ^ busy_last) | (busy_last ^ status_busy);

  vtx_clock_gate u_gate_status (
    .clk         (unit_clock),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst) begin
      status_busy <= 1'b0;
      busy_last <= 1'b0;
    end
    else begin
      status_busy <= busy_next | busy_last;
      busy_last <= busy_next;
    end
  end

endmodule
