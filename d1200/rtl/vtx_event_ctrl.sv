// Event controller
module vtx_event_ctrl #(
  parameter int EVENT_SPACING = 136
) (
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
  input  logic        assoc_pace_aged,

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
  localparam int CLEAR_WORDS = 128;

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
  // Each fill has a copy of the flag of its own, which drives only its
  // memories' write enables and clock gates.
  always_ff @(posedge clear_clock) begin
    if (rst) begin
      clearing <= 1'b1;
      hist_clear_l0 <= 1'b1;
      hist_clear_l1 <= 1'b1;
      jet_clear_l0 <= 1'b1;
      jet_clear_l1 <= 1'b1;
      clear_count <= '0;
    end
    else begin
      clearing <= clear_count != 7'(CLEAR_WORDS - 1);
      hist_clear_l0 <= clear_count != 7'(CLEAR_WORDS - 1);
      hist_clear_l1 <= clear_count != 7'(CLEAR_WORDS - 1);
      jet_clear_l0 <= clear_count != 7'(CLEAR_WORDS - 1);
      jet_clear_l1 <= clear_count != 7'(CLEAR_WORDS - 1);
      clear_count <= clear_count + 7'd1;
    end
  end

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
  // A permission given now is used on the edge after next, so the gap
  // counts to EVENT_SPACING - 2 after the edge that ended an event.
  localparam int GAP_LIMIT = EVENT_SPACING - 2;
  localparam int GAP_WIDTH = $clog2(GAP_LIMIT + 1);

  logic [1:0] pending;
  logic [1:0] pending_next;
  logic       event_end;
  logic [GAP_WIDTH-1:0] gap;
  logic       gap_full;
  logic       phase;
  logic       admit;
  logic [2:0] port_lead;
  logic       assoc_ahead_done;
  logic       assoc_aged;

  // The event ends on the edge that takes the later of its two last beats.
  assign event_end = (pending[0] | last_taken_l0) & (pending[1] | last_taken_l1);
  assign pending_next[0] = (pending[0] | last_taken_l0) & ~event_end;
  assign pending_next[1] = (pending[1] | last_taken_l1) & ~event_end;

  // The jet map copy of the event is free once every jet search but the
  // previous event's has finished, and the earlier copies are free by then
  // too.
  assign gap_full = gap == GAP_WIDTH'(GAP_LIMIT);
  assign port_lead = port_count - search_done_count;
  assign admit = core_ready & gap_full & (port_lead <= 3'd1) & assoc_ahead_done & ~event_end;

  // The association of the event before must have ended, or have paced
  // 168 pairs, so that the one of this event starts in time. After a stall
  // of the record port it starts late, waiting for its record bank.
  assign assoc_ahead_done = (assoc_done_count == port_count) | ((assoc_count == port_count) & assoc_aged);

  // The association paces one pair a cycle, so its flag for pair 168 comes
  // 168 cycles after the start decision. Reset leaves the age flag set.
  always_ff @(posedge clk) begin
    if (rst) begin
      assoc_aged <= 1'b1;
    end
    else begin
      assoc_aged <= ~assoc_go & (assoc_aged | assoc_pace_aged);
    end
  end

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

  // The gap counts on every edge up to its limit after each event, so its
  // gate sits on clk to keep the unit clock still meanwhile. Its upper
  // bits take a clock only as the lower two wrap. Reset leaves it at the
  // limit, so the first event is admitted at once.
  logic [1:0]           gap_low;
  logic [GAP_WIDTH-3:0] gap_high;
  logic                 gap_high_clock;

  vtx_clock_gate u_gate_gap (
    .clk         (clk),
    .enable      (rst | last_taken_l0 | last_taken_l1 | ~gap_full),
    .test_enable (scan_en),
    .gated_clk   (gap_clock)
  );

  always_ff @(posedge gap_clock) begin
    if (rst) begin
      gap_low <= 2'(GAP_LIMIT % 4);
    end
    else if (event_end) begin
      gap_low <= 2'd1;
    end
    else if (!gap_full) begin
      gap_low <= gap_low + 2'd1;
    end
  end

  vtx_clock_gate u_gate_gap_high (
    .clk         (gap_clock),
    .enable      (rst | event_end | ((gap_low == 2'd3) & ~gap_full)),
    .test_enable (scan_en),
    .gated_clk   (gap_high_clock)
  );

  always_ff @(posedge gap_high_clock) begin
    if (rst) begin
      gap_high <= (GAP_WIDTH-2)'(GAP_LIMIT / 4);
    end
    else if (event_end) begin
      gap_high <= '0;
    end
    else begin
      gap_high <= gap_high + 1'b1;
    end
  end

  assign gap = {gap_high, gap_low};

  // Lead of one lane over the other at the port
  logic signed [5:0] lead;
  logic signed [5:0] lead_more;
  logic signed [5:0] lead_less;
  logic signed [5:0] lead_hold;
  logic signed [5:0] lead_next;
  logic signed [5:0] beats_lead;
  logic signed [5:0] beats_lead_more;
  logic signed [5:0] beats_lead_less;
  logic [3:0]        next_beats [2];
  logic [3:0]        beats_more [2];
  logic [3:0]        next_beats_next [2];
  logic [1:0]        taken_now;
  logic [1:0]        taken_next;
  logic              active;

  // Beats that a lane takes after its own last belong to the next event.
  // They count fully against the lane, while the beats of the current event
  // count only as far as they exceed the other lane's.
  assign taken_now = {beat_taken_l1 & ~pending[1], beat_taken_l0 & ~pending[0]};
  assign taken_next = {beat_taken_l1 & pending[1], beat_taken_l0 & pending[0]};

  // The taken beats only pick the next lead and beat counts from values of
  // the registers, which keeps the adds off the path from the lanes.
  always_comb begin
    lead_more = (lead >= 6'sd15) ? 6'sd15 : lead + 6'sd1;
    lead_less = (lead <= -6'sd15) ? -6'sd15 : lead - 6'sd1;
    lead_hold = lead;
    if (lead > 6'sd15) begin
      lead_hold = 6'sd15;
    end
    if (lead < -6'sd15) begin
      lead_hold = -6'sd15;
    end
    beats_lead = 6'(next_beats[0]) - 6'(next_beats[1]);
    beats_lead_more = beats_lead + 6'sd1;
    beats_lead_less = beats_lead - 6'sd1;
    beats_more[0] = next_beats[0] + 4'd1;
    beats_more[1] = next_beats[1] + 4'd1;
  end

  always_comb begin
    if (event_end) begin
      lead_next = beats_lead;
      if (taken_next[0] && !taken_next[1]) begin
        lead_next = beats_lead_more;
      end
      if (taken_next[1] && !taken_next[0]) begin
        lead_next = beats_lead_less;
      end
      next_beats_next[0] = '0;
      next_beats_next[1] = '0;
    end
    else begin
      lead_next = lead_hold;
      if (taken_now[0] && !taken_now[1]) begin
        lead_next = lead_more;
      end
      if (taken_now[1] && !taken_now[0]) begin
        lead_next = lead_less;
      end
      next_beats_next[0] = taken_next[0] ? beats_more[0] : next_beats[0];
      next_beats_next[1] = taken_next[1] ? beats_more[1] : next_beats[1];
    end
  end

  // Lane ahead of the other
  // A lane is ahead by the lead while both lanes are in one event, and by
  // the lead plus its beats of the next event once it has ended. A lane
  // that has not ended is never ahead once the other lane has. ahead_held
  // keeps each lane's figure for the current state, and the taken beats of
  // this cycle move it by one, in place of sums of the next state:
  // - an event that ends leaves a lane that had ended ahead by its beats of the next event
  // - after its own end a lane gains its beats and loses the other lane's while the lead is on its side
  // - before it, a lane follows the lead while the lead is on its side or zero, within 0 to 15
  // These steps equal the released sums in every state that the lanes can
  // reach, where next_beats stays below 15.
  logic [4:0] ahead_held [2];
  logic [4:0] ahead_next [2];
  logic       ahead_clock;
  logic       lead_positive;
  logic       lead_negative;
  logic       lead_zero;
  logic [1:0] lane_ended;
  logic [1:0] ahead_up;
  logic [1:0] ahead_down;

  assign lead_positive = ~lead[5] & (|lead[4:0]);
  assign lead_negative = lead[5];
  assign lead_zero = lead == 6'sd0;
  assign lane_ended = pending | {last_taken_l1, last_taken_l0};
  assign ahead_up[0] = beat_taken_l0 & (pending[0] | (lead_positive & ~((lead == 6'sd15) & ~beat_taken_l1))
                                                   | (lead_zero & ~beat_taken_l1));
  assign ahead_up[1] = beat_taken_l1 & (pending[1] | (lead_negative & ~((lead == -6'sd15) & ~beat_taken_l0))
                                                   | (lead_zero & ~beat_taken_l0));
  assign ahead_down[0] = beat_taken_l1 & lead_positive;
  assign ahead_down[1] = beat_taken_l0 & lead_negative;

  for (genvar lane = 0; lane < 2; lane++) begin : g_ahead
    logic       beat_taken;
    logic       port_ready;
    logic [4:0] ahead_more;
    logic [4:0] ahead_less;
    logic [1:0] step;
    logic [2:0] beats_fits;
    logic [3:0] ahead_fits;
    logic       permit;

    assign beat_taken = (lane == 0) ? beat_taken_l0 : beat_taken_l1;
    assign port_ready = (lane == 0) ? port_ready_l0 : port_ready_l1;
    assign ahead_more = ahead_held[lane] + 5'd1;
    assign ahead_less = ahead_held[lane] - 5'd1;

    always_comb begin
      if (event_end) begin
        ahead_next[lane] = pending[lane] ? {1'b0, next_beats[lane]} + {4'd0, beat_taken} : 5'd0;
      end
      else if (lane_ended[1-lane]) begin
        ahead_next[lane] = 5'd0;
      end
      else if (ahead_up[lane] && !ahead_down[lane]) begin
        ahead_next[lane] = ahead_more;
      end
      else if (ahead_down[lane] && !ahead_up[lane]) begin
        ahead_next[lane] = ahead_less;
      end
      else begin
        ahead_next[lane] = ahead_held[lane];
      end
    end

    // Lead permission
    // The lane's ready counts the beat now offered as taken whenever the
    // lane can take it, so the permission is ahead_next + port_ready <= 7.
    // A last beat that last_ready refuses is not counted, so that it can be
    // taken at a lead of 7 on the next edge that admits it. Each case
    // compares registers with 7 less the steps of this cycle, and
    // port_ready, which comes from the pins, picks between the two results.
    logic permit_idle;
    logic permit_taken;

    assign beats_fits = {next_beats[lane] <= 4'd5, next_beats[lane] <= 4'd6, next_beats[lane] <= 4'd7};
    assign ahead_fits = {ahead_held[lane] <= 5'd5, ahead_held[lane] <= 5'd6, ahead_held[lane] <= 5'd7, ahead_held[lane] <= 5'd8};
    assign step = {1'b0, ahead_up[lane]} + {1'b0, ~ahead_down[lane]};

    always_comb begin
      if (event_end) begin
        permit_idle = ~pending[lane] | beats_fits[{1'b0, beat_taken}];
        permit_taken = ~pending[lane] | beats_fits[{1'b0, beat_taken} + 2'd1];
      end
      else if (lane_ended[1-lane]) begin
        permit_idle = 1'b1;
        permit_taken = 1'b1;
      end
      else begin
        permit_idle = ahead_fits[step];
        permit_taken = ahead_fits[step + 2'd1];
      end
    end

    assign permit = port_ready ? permit_taken : permit_idle;
  end

  assign lead_permit_l0 = g_ahead[0].permit;
  assign lead_permit_l1 = g_ahead[1].permit;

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

  // ahead changes only with the lead, the next event's beats or a lane's end
  vtx_clock_gate u_gate_ahead (
    .clk         (unit_clock),
    .enable      (lead_enable | admission_enable),
    .test_enable (scan_en),
    .gated_clk   (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    if (rst) begin
      ahead_held[0] <= '0;
      ahead_held[1] <= '0;
    end
    else begin
      ahead_held[0] <= ahead_next[0];
      ahead_held[1] <= ahead_next[1];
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
  logic [7:0]  sent_low;
  logic [7:0]  sent_high;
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
      sent_low <= '0;
    end
    else begin
      sent_low <= sent_low + 8'd1;
    end
  end

  // The upper byte counts on a gate of its own as the lower byte wraps,
  // which keeps the carry chain to eight bits.
  logic sent_high_clock;

  vtx_clock_gate u_gate_sent_high (
    .clk         (sent_clock),
    .enable      (rst | (&sent_low)),
    .test_enable (scan_en),
    .gated_clk   (sent_high_clock)
  );

  always_ff @(posedge sent_high_clock) begin
    if (rst) begin
      sent_high <= '0;
    end
    else begin
      sent_high <= sent_high + 8'd1;
    end
  end

  assign sent_count = {sent_high, sent_low};

  assign busy_next = active | next_active | (port_count != sent_count[2:0]);
  assign status_record_count = sent_count;

  assign unit_enable = ready_enable | admission_enable | lead_enable | in_enable | peak_enable | peak_done
                     | assoc_enable | search_enable | form_enable | sent_enable | status_enable;

  always_ff @(posedge ready_clock) begin
    if (rst) begin
      status_core_ready <= 1'b0;
    end
    else begin
      status_core_ready <= core_ready;
    end
  end

  logic status_clock;

  // The register file samples on every second edge, so busy falls only
  // after two idle cycles. A beat taken in the second of them holds it,
  // because busy_next sees that beat only two edges later.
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
      status_busy <= busy_next | busy_last | (status_busy & (beat_taken_l0 | beat_taken_l1));
      busy_last <= busy_next;
    end
  end

endmodule
