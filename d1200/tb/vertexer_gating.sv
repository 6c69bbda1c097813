// Clock gating checks of the 1.2 GHz derivative
// Bound into the RTL, so they run with the simulator's own targets only.
`timescale 1ns / 1ps

// Durations and limits of the derivative's event sequence
// Each is the derivative's own figure, read from its RTL and seen in its
// runs. The rules below take them from here and from nowhere else.
package vtx_gating_timing;
  // peak scan from start to done, window stage included
  localparam int PEAK_SCAN_CYCLES = 71;
  // association done behind the slot of the last pair, reach stage and sum fold included
  localparam int ASSOC_PIPELINE_CYCLES = 8;
  // association datapath edges beyond the stored words, the fold's edge included
  localparam int ASSOC_DRAIN_EDGES = 9;
  // admission gap after an event's end, EVENT_SPACING of 137 less two
  localparam int GAP_COUNT_END = 135;
  // lead of one lane over the other at which the lead register saturates
  localparam int LEAD_LIMIT = 15;
  // jet search window words between the cell stage and the leaving group
  localparam int SEARCH_WINDOW_WORDS = 5;
  // first cell word whose leaving group goes to the final stage, row 0 being kept
  localparam int SEARCH_FIRST_PICKED_WORD = 9;
  // quiet cycles before STATUS busy shows a beat taken as the lanes fell quiet
  localparam int IDLE_SETTLE_CYCLES = 1;
endpackage

package vtx_gating_report;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: gating: %s", $time, message);
    $error("gating check failed");
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction
endpackage

// A gated clock runs only in cycles that its rule allows
// The rule's terms are clk registers, so they are taken at the falling edge
// before the rising edge that they enable. A rule with a port term, which
// the testbench drives after the falling edge, is taken at the rising edge
// instead (AT_RISE).
module vtx_gated_rule #(
  parameter string NAME = "clock",
  parameter bit AT_RISE = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic gated_clk,
  input logic allowed
);
  int edges = 0;
  bit allowed_before = 1'b1;
  bit allowed_at_rise = 1'b1;
  bit armed = 1'b0;

  always @(posedge gated_clk)
    edges++;

  always @(posedge clk)
    allowed_at_rise = allowed === 1'b1;

  always @(negedge clk) begin
    if (armed && edges > 0 && !(AT_RISE ? allowed_at_rise : allowed_before))
      vtx_gating_report::fail($sformatf("%m: %s ran in a cycle that its rule does not allow", NAME));
    edges = 0;
    allowed_before = allowed === 1'b1;

    // judge nothing before the reset has acted
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// A gated clock runs only in cycles in which a register behind it changes
module vtx_gated_change #(
  parameter string NAME = "clock",
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic rst,
  input logic gated_clk,
  input logic [WIDTH-1:0] state
);
  int edges = 0;
  logic [WIDTH-1:0] state_before;
  bit reset_before = 1'b1;
  bit armed = 1'b0;

  always @(posedge gated_clk)
    edges++;

  always @(negedge clk) begin
    if (armed && edges > 0 && !reset_before && state === state_before)
      vtx_gating_report::fail($sformatf("%m: %s ran and no register behind it changed", NAME));
    edges = 0;
    state_before = state;
    reset_before = rst !== 1'b0;

    // judge nothing before the reset has acted
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// Event controller groups
module vtx_event_ctrl_gating (
  input logic clk,
  input logic rst,
  input logic unit_clock,
  input logic beat_clock,
  input logic event_end,
  input logic [1:0] taken_now,
  input logic [1:0] taken_next,
  input logic active,
  input logic signed [5:0] lead,
  input logic gap_clock,
  input logic last_taken_l0,
  input logic last_taken_l1,
  input logic [7:0] gap,
  input logic gap_high_clock,
  input logic peak_clock,
  input logic peak_go,
  input logic peak_start,
  input logic peak_done,
  input logic [1:0] hist_sat_clear_l0,
  input logic assoc_clock,
  input logic assoc_go,
  input logic assoc_start,
  input logic assoc_done,
  input logic drain_ready,
  input logic [1:0] bank_load,
  input logic form_go,
  input logic search_clock,
  input logic search_go,
  input logic search_start,
  input logic search_done,
  input logic [1:0] jet_sat_clear_l0,
  input logic status_clock,
  input logic busy_next,
  input logic busy_last,
  input logic status_busy,
  input logic [255:0] unit_state
);
  localparam logic signed [5:0] LEAD_LIMIT = 6'(vtx_gating_timing::LEAD_LIMIT);
  localparam logic [7:0] GAP_END = 8'(vtx_gating_timing::GAP_COUNT_END);

  // lead and next-event beats change only with lanes out of step, an event's end or a first beat
  vtx_gated_rule #(.NAME("lead clock")) u_lead (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (beat_clock),
    .allowed   (rst | event_end | (taken_now[0] ^ taken_now[1]) | (|taken_next) | (~active & (|taken_now)))
  );

  // a lead at its limit takes no clock while the lane ahead runs on alone
  vtx_gated_rule #(.NAME("lead clock at the limit")) u_lead_limit (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (beat_clock),
    .allowed   (rst | event_end | (|taken_next) | ~active
                | ~((taken_now == 2'b01 && lead == LEAD_LIMIT) || (taken_now == 2'b10 && lead == -LEAD_LIMIT)))
  );

  // the gap counts only after a last beat, up to its end
  vtx_gated_rule #(.NAME("gap clock")) u_gap (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (gap_clock),
    .allowed   (rst | last_taken_l0 | last_taken_l1 | (gap != GAP_END))
  );

  // the gap's upper bits only as the lower two wrap, or at an event's end
  vtx_gated_rule #(.NAME("gap upper clock")) u_gap_high (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (gap_high_clock),
    .allowed   (rst | event_end | (gap[1:0] == 2'd3))
  );

  // peak scan group only as the scan starts or ends, or its vertices are taken
  vtx_gated_rule #(.NAME("peak scan group clock")) u_peak (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (peak_clock),
    .allowed   (rst | peak_go | peak_start | peak_done | assoc_go | (|hist_sat_clear_l0))
  );

  // association group only as it starts, ends or drains, or a bank loads or empties
  vtx_gated_rule #(.NAME("association group clock")) u_assoc (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (assoc_clock),
    .allowed   (rst | assoc_go | assoc_start | assoc_done | drain_ready | (|bank_load) | form_go)
  );

  // jet search group only as the search starts or ends, or a record takes its seeds
  vtx_gated_rule #(.NAME("jet search group clock")) u_search (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (search_clock),
    .allowed   (rst | search_go | search_start | search_done | form_go | (|jet_sat_clear_l0))
  );

  // busy flags only when one of them changes
  vtx_gated_rule #(.NAME("status clock")) u_status (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (status_clock),
    .allowed   (rst | (busy_next != busy_last) | (busy_last != status_busy))
  );

  // the unit clock never runs for nothing
  vtx_gated_change #(.NAME("event controller unit clock"), .WIDTH(256)) u_unit (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (unit_clock),
    .state     (unit_state)
  );
endmodule

// Lane boundary fields hold over a null beat
module vtx_lane_in_gating (
  input logic clk,
  input logic boundary_valid,
  input logic boundary_track_valid,
  input logic [74:0] boundary_fields
);
  logic [74:0] fields_before;
  bit known = 1'b0;

  always @(negedge clk) begin
    if (known && boundary_valid === 1'b1 && boundary_track_valid === 1'b0 && boundary_fields !== fields_before)
      vtx_gating_report::fail($sformatf("%m: boundary fields changed on a null beat"));
    fields_before = boundary_fields;
    known = 1'b1;
  end
endmodule

// Track store words hold a passing track or end the event
module vtx_track_store_gating (
  input logic clk,
  input logic rst,
  input logic word_valid,
  input logic [1:0] word_track_valid,
  input logic [1:0] ended
);
  always @(negedge clk) begin
    if (rst === 1'b0 && word_valid === 1'b1 && word_track_valid === 2'b00 && ended !== 2'b11)
      vtx_gating_report::fail($sformatf("%m: a word without a passing track was stored before the event's last pair"));
  end
endmodule

// Association reads only stored words and keeps its duration
// Done comes a fixed pipeline after the slot of the event's last pair, and
// the datapath clock stops once the last stored word has left the pipeline
// and the sums have folded their carries.
module vtx_assoc_gating (
  input logic clk,
  input logic rst,
  input logic unit_clock,
  input logic start,
  input logic done,
  input logic [8:0] pair_count,
  input logic [8:0] stored_count,
  input logic tb_rd_en,
  input logic [7:0] tb_rd_addr
);
  localparam int PIPELINE_CYCLES = vtx_gating_timing::ASSOC_PIPELINE_CYCLES;
  localparam int DRAIN_EDGES = vtx_gating_timing::ASSOC_DRAIN_EDGES;
  int cycles = -1;
  int edges = 0;

  always @(posedge unit_clock)
    edges++;

  always @(negedge clk) begin
    if (rst === 1'b1) begin
      cycles = -1;
    end
    else begin
      if (tb_rd_en === 1'b1 && {1'b0, tb_rd_addr} >= stored_count)
        vtx_gating_report::fail($sformatf("%m: read of word %0d beyond the %0d stored words", tb_rd_addr, stored_count));
      if (start === 1'b1) begin
        cycles = 0;
        edges = 0;
      end
      if (done === 1'b1 && cycles >= 0) begin
        if (cycles != pair_count + PIPELINE_CYCLES)
          vtx_gating_report::fail($sformatf("%m: done after %0d cycles for %0d pairs", cycles, pair_count));
        if (edges > stored_count + DRAIN_EDGES)
          vtx_gating_report::fail($sformatf("%m: datapath clock ran %0d edges for %0d stored words", edges, stored_count));
        cycles = -1;
      end
      if (cycles >= 0)
        cycles++;
    end
  end
endmodule

// AXI address and data registers load only with their valid
module vtx_axi_regs_gating (
  input logic axi_clk,
  input logic axi_rst,
  input logic write_address_held,
  input logic write_data_held,
  input logic [9:0] write_word,
  input logic [15:0] write_data,
  input logic read_address_held,
  input logic [9:0] read_word
);
  logic [9:0] word_before;
  logic [15:0] data_before;
  logic [9:0] read_before;
  bit address_held_before;
  bit data_held_before;
  bit read_held_before;
  bit known = 1'b0;

  always @(negedge axi_clk) begin
    if (known && axi_rst === 1'b0) begin
      if (write_word !== word_before && !(write_address_held && !address_held_before))
        vtx_gating_report::fail($sformatf("%m: write address register loaded without a write address taken"));
      if (write_data !== data_before && !(write_data_held && !data_held_before))
        vtx_gating_report::fail($sformatf("%m: write data register loaded without write data taken"));
      if (read_word !== read_before && !(read_address_held && !read_held_before))
        vtx_gating_report::fail($sformatf("%m: read address register loaded without a read address taken"));
    end
    word_before = write_word;
    data_before = write_data;
    read_before = read_word;
    address_held_before = write_address_held;
    data_held_before = write_data_held;
    read_held_before = read_address_held;
    known = 1'b1;
  end
endmodule

// A memory clock pulses in every cycle with an access or reset, and in no other
module vtx_sram_gating (
  input logic clk,
  input logic rst,
  input logic macro_clk,
  input logic access
);
  int edges = 0;
  bit access_at_edge;
  bit reset_at_edge;
  bit armed = 1'b0;

  always @(posedge macro_clk)
    edges++;

  // take the pins as the edge found them
  always @(posedge clk) begin
    access_at_edge <= access === 1'b1;
    reset_at_edge <= rst === 1'b1;
  end

  always @(negedge clk) begin
    if (armed && access_at_edge && edges == 0)
      vtx_gating_report::fail($sformatf("%m: memory access without a clock"));
    if (armed && !access_at_edge && !reset_at_edge && edges > 0)
      vtx_gating_report::fail($sformatf("%m: memory clock ran without an access"));
    edges = 0;

    // judge nothing before the reset has acted
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// Peak scan window registers match an ungated pipeline
// The reference pipeline is formed from the words that the fills return and
// loads in every cycle of each stage, so a gated register that skipped a
// load must already hold what the load would have put there, zero for a
// skipped word. Keys join a window sum above its bin sum, as in release 1.2.
module vtx_peak_scan_gating #(
  parameter int KEY_WIDTH = 36
) (
  input logic clk,
  input logic rst,
  input logic start,
  input logic done,
  input logic feed_active,
  input logic [6:0] feed_group,
  input logic rd_en_l0,
  input logic rd_en_l1,
  input logic [5:0] rd_addr,
  input logic sum_valid,
  input logic hist_valid,
  input logic window_valid,
  input logic key_valid,
  input logic [6:0] sum_group,
  input logic [6:0] hist_group,
  input logic [6:0] window_group,
  input logic [6:0] key_group,
  input logic [63:0] rd_data_l0,
  input logic [63:0] rd_data_l1,
  input logic [8:0] hist_low [4],
  input logic [8:0] hist_high [4],
  input logic [8:0] previous_low [2],
  input logic [8:0] previous_high [2],
  input logic [16:0] bin_current [4],
  input logic [16:0] bin_previous,
  input logic [10:0] window_low [4],
  input logic [10:0] window_high [4],
  input logic [KEY_WIDTH-1:0] key_current [4],
  input logic [KEY_WIDTH-1:0] key_previous [2],
  input logic [5:0] at_least_next,
  input logic [5:0] at_least_after,
  input logic [1:0] upper_place,
  input logic [1:0] lower_place,
  input logic upper_valid,
  input logic lower_valid,
  input logic [KEY_WIDTH-1:0] upper_key,
  input logic [KEY_WIDTH-1:0] lower_key
);
  localparam int SCAN_CYCLES = vtx_gating_timing::PEAK_SCAN_CYCLES;

  logic [8:0] low_reference [4];
  logic [8:0] high_reference [4];
  logic [8:0] previous_low_reference [2];
  logic [8:0] previous_high_reference [2];
  logic [16:0] bin_reference [4];
  logic [16:0] bin_previous_reference;
  logic [10:0] window_low_reference [4];
  logic [10:0] window_high_reference [4];
  logic [KEY_WIDTH-1:0] key_reference [4];
  logic [KEY_WIDTH-1:0] key_previous_reference [4];
  logic [KEY_WIDTH-1:0] upper_reference;
  logic [KEY_WIDTH-1:0] lower_reference;
  logic [KEY_WIDTH-1:0] keys [8];
  logic [KEY_WIDTH-1:0] tested [4];
  bit hist_known = 1'b0;
  bit window_known = 1'b0;
  bit key_known = 1'b0;
  bit candidate_known = 1'b0;
  int cycles = -1;
  int scans = 0;

  // gather the reference keys of bins 4g-5 to 4g+2 for group g in the key stage
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      keys[place] = key_previous_reference[place];
      keys[place+4] = key_reference[place];
    end
    for (int place = 0; place < 4; place++)
      tested[place] = keys[place+2];
  end

  // load the references in every cycle of their stage
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      hist_known <= 1'b0;
      window_known <= 1'b0;
      key_known <= 1'b0;
      candidate_known <= 1'b0;
    end
    if (rst !== 1'b1 && sum_valid === 1'b1) begin
      for (int bin = 0; bin < 4; bin++) begin
        low_reference[bin] <= sum_group[6] ? 9'd0 : {1'b0, rd_data_l0[16*bin +: 8]} + {1'b0, rd_data_l1[16*bin +: 8]};
        high_reference[bin] <= sum_group[6] ? 9'd0
                                            : {1'b0, rd_data_l0[16*bin+8 +: 8]} + {1'b0, rd_data_l1[16*bin+8 +: 8]};
      end
      for (int bin = 0; bin < 2; bin++) begin
        previous_low_reference[bin] <= sum_group == 7'd0 ? 9'd0 : low_reference[bin+2];
        previous_high_reference[bin] <= sum_group == 7'd0 ? 9'd0 : high_reference[bin+2];
      end
      hist_known <= 1'b1;
    end
    if (rst !== 1'b1 && hist_valid === 1'b1) begin
      logic [8:0] low_row [6];
      logic [8:0] high_row [6];
      low_row = {previous_low_reference[0], previous_low_reference[1], low_reference[0], low_reference[1],
                 low_reference[2], low_reference[3]};
      high_row = {previous_high_reference[0], previous_high_reference[1], high_reference[0], high_reference[1],
                  high_reference[2], high_reference[3]};
      for (int bin = 0; bin < 4; bin++) begin
        bin_reference[bin] <= {high_reference[bin], 8'd0} + 17'(low_reference[bin]);
        window_low_reference[bin] <= 11'(low_row[bin]) + 11'(low_row[bin+1]) + 11'(low_row[bin+2]);
        window_high_reference[bin] <= 11'(high_row[bin]) + 11'(high_row[bin+1]) + 11'(high_row[bin+2]);
      end
      bin_previous_reference <= hist_group == 7'd0 ? 17'd0 : bin_reference[3];
      window_known <= hist_known;
    end
    if (rst !== 1'b1 && start === 1'b1) begin
      key_reference <= '{default: '0};
    end
    else if (rst !== 1'b1 && window_valid === 1'b1) begin
      for (int bin = 0; bin < 4; bin++) begin
        key_reference[bin] <= {{window_high_reference[bin], 8'd0} + 19'(window_low_reference[bin]),
                               bin == 0 ? bin_previous_reference : bin_reference[bin-1]};
        key_previous_reference[bin] <= window_group == 7'd0 ? '0 : key_reference[bin];
      end
      key_known <= window_known;
    end
    if (rst !== 1'b1 && key_valid === 1'b1) begin
      upper_reference <= tested[upper_place];
      lower_reference <= tested[lower_place];
      candidate_known <= key_known;
    end
  end

  // compare once the registers have settled
  always @(negedge clk) begin
    if (rst === 1'b0) begin
      // read words 0 to 63 in order, one for each group before the flush group
      if (rd_en_l0 !== (feed_active & ~feed_group[6]) || rd_en_l1 !== rd_en_l0)
        vtx_gating_report::fail($sformatf("%m: read enables %b%b in group %0d", rd_en_l1, rd_en_l0, feed_group));
      if (rd_en_l0 === 1'b1 && rd_addr !== feed_group[5:0])
        vtx_gating_report::fail($sformatf("%m: word %0d read for group %0d", rd_addr, feed_group));
    end
    if (rst !== 1'b1 && hist_known) begin
      for (int bin = 0; bin < 4; bin++)
        if (hist_low[bin] !== low_reference[bin] || hist_high[bin] !== high_reference[bin])
          vtx_gating_report::fail($sformatf("%m: byte sums of bin %0d differ from the ungated pipeline", bin));
      for (int bin = 0; bin < 2; bin++)
        if (previous_low[bin] !== previous_low_reference[bin] || previous_high[bin] !== previous_high_reference[bin])
          vtx_gating_report::fail($sformatf("%m: previous byte sums %0d differ from the ungated pipeline", bin));
    end
    if (rst !== 1'b1 && window_known) begin
      for (int bin = 0; bin < 4; bin++) begin
        if (bin_current[bin] !== bin_reference[bin])
          vtx_gating_report::fail($sformatf("%m: bin sum %0d differs from the ungated pipeline", bin));
        if (window_low[bin] !== window_low_reference[bin] || window_high[bin] !== window_high_reference[bin])
          vtx_gating_report::fail($sformatf("%m: window sums %0d differ from the ungated pipeline", bin));
      end
      if (bin_previous !== bin_previous_reference)
        vtx_gating_report::fail($sformatf("%m: previous bin sum differs from the ungated pipeline"));
    end
    if (rst !== 1'b1 && key_known) begin
      for (int place = 0; place < 4; place++)
        if (key_current[place] !== key_reference[place])
          vtx_gating_report::fail($sformatf("%m: key %0d differs from the ungated pipeline", place));
      for (int place = 0; place < 2; place++)
        if (key_previous[place] !== key_previous_reference[place+2])
          vtx_gating_report::fail($sformatf("%m: previous key %0d differs from the ungated pipeline", place));

      // The order flags stand in for the keys of bins 4g-5 and 4g-4 that
      // release 1.2 kept, so they are held to the reference keys. The two
      // carried from the group before are stale in group 0.
      if (key_valid === 1'b1) begin
        for (int place = 0; place < 6; place++) begin
          if (key_group == 7'd0 && place < 2)
            continue;
          if (at_least_next[place] !== (keys[place+1] >= keys[place+2]))
            vtx_gating_report::fail($sformatf("%m: order flag of bins %0d and %0d differs from the ungated pipeline",
                                              4 * int'(key_group) - 4 + place, 4 * int'(key_group) - 3 + place));
          if (at_least_after[place] !== (keys[place] >= keys[place+2]))
            vtx_gating_report::fail($sformatf("%m: order flag of bins %0d and %0d differs from the ungated pipeline",
                                              4 * int'(key_group) - 5 + place, 4 * int'(key_group) - 3 + place));
        end
      end
    end
    if (rst !== 1'b1 && candidate_known) begin
      if (upper_valid === 1'b1 && upper_key !== upper_reference)
        vtx_gating_report::fail($sformatf("%m: upper candidate differs from the ungated pipeline"));
      if (lower_valid === 1'b1 && lower_key !== lower_reference)
        vtx_gating_report::fail($sformatf("%m: lower candidate differs from the ungated pipeline"));
    end
  end

  // time every scan from start to done
  always @(negedge clk) begin
    if (rst === 1'b1) begin
      cycles = -1;
    end else begin
      if (cycles >= 0)
        cycles++;
      if (done === 1'b1) begin
        if (cycles != SCAN_CYCLES)
          vtx_gating_report::fail($sformatf("%m: scan took %0d cycles, not %0d", cycles, SCAN_CYCLES));
        scans++;
        if (scans == 1)
          $display("gating: first peak scan took %0d cycles", cycles);
        cycles = -1;
      end
      if (start === 1'b1)
        cycles = 0;
    end
  end
endmodule

// The histogram fill forwards the word that an ungated register would hold
module vtx_hist_fill_gating (
  input logic clk,
  input logic rst,
  input logic write_valid,
  input logic [63:0] write_data,
  input logic merge_valid,
  input logic merge_from_old,
  input logic [63:0] old_data
);
  logic [63:0] old_reference;
  bit known = 1'b0;

  always @(posedge clk) begin
    if (write_valid === 1'b1) begin
      old_reference <= write_data;
      known <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst !== 1'b1 && known && merge_valid === 1'b1 && merge_from_old === 1'b1 && old_data !== old_reference)
      vtx_gating_report::fail($sformatf("%m: forwarded word differs from the last written word"));
  end
endmodule

// A histogram word without its flag holds zero when a scan starts
module vtx_hist_flags_gating (
  input logic clk,
  input logic rst,
  input logic start,
  input logic sel,
  input logic [63:0] memory_l0_a [64],
  input logic [63:0] memory_l0_b [64],
  input logic [63:0] memory_l1_a [64],
  input logic [63:0] memory_l1_b [64],
  input logic [15:0] occupied_l0_a,
  input logic [15:0] occupied_l0_b,
  input logic [15:0] occupied_l1_a,
  input logic [15:0] occupied_l1_b
);
  localparam int FLAG_WORDS = 4;

  int scans = 0;
  int skipped = 0;

  always @(negedge clk) begin
    if (rst !== 1'b1 && start === 1'b1) begin
      for (int word = 0; word < 64; word++) begin
        if (sel === 1'b0 && occupied_l0_a[word / FLAG_WORDS] !== 1'b1 && memory_l0_a[word] !== 64'd0)
          vtx_gating_report::fail($sformatf("%m: lane 0 copy a word %0d holds a count without its flag", word));
        if (sel === 1'b1 && occupied_l0_b[word / FLAG_WORDS] !== 1'b1 && memory_l0_b[word] !== 64'd0)
          vtx_gating_report::fail($sformatf("%m: lane 0 copy b word %0d holds a count without its flag", word));
        if (sel === 1'b0 && occupied_l1_a[word / FLAG_WORDS] !== 1'b1 && memory_l1_a[word] !== 64'd0)
          vtx_gating_report::fail($sformatf("%m: lane 1 copy a word %0d holds a count without its flag", word));
        if (sel === 1'b1 && occupied_l1_b[word / FLAG_WORDS] !== 1'b1 && memory_l1_b[word] !== 64'd0)
          vtx_gating_report::fail($sformatf("%m: lane 1 copy b word %0d holds a count without its flag", word));
      end
      skipped += FLAG_WORDS * $countones(sel ? ~(occupied_l0_b | occupied_l1_b) : ~(occupied_l0_a | occupied_l1_a));
      scans++;
    end
  end

  final
    $display("gating: %0d peak scans checked against the histogram flags, %0d words skipped", scans, skipped);
endmodule

// Jet search zero flags and candidate groups
module vtx_jet_search_gating #(
  parameter int WORDS = vtx_gating_timing::SEARCH_WINDOW_WORDS
) (
  input logic clk,
  input logic rst,
  input logic part_zero,
  input logic [8:0] part_low [4],
  input logic [8:0] part_high [4],
  input logic cell_zero,
  input logic [16:0] cell_value [4],
  input logic [WORDS-1:0] window_zero,
  input logic [16:0] window_value [WORDS][4],
  input logic [3:0] window_seed [WORDS],
  input logic cell_valid,
  input logic [6:0] cell_word,
  input logic [3:0] leaving_seed,
  input logic final_load,
  input logic [6:0] final_word
);
  localparam logic [6:0] FIRST_PICKED = 7'(vtx_gating_timing::SEARCH_FIRST_PICKED_WORD);
  localparam logic [6:0] WINDOW_WORDS = 7'(vtx_gating_timing::SEARCH_WINDOW_WORDS);
  localparam logic [8:0] ZERO_BYTES [4] = '{default: '0};
  localparam logic [16:0] ZERO_WORD [4] = '{default: '0};
  bit armed = 1'b0;
  bit picked = 1'b0;
  logic [6:0] picked_word;

  always @(negedge clk) begin
    if (armed && rst === 1'b0) begin
      // a zero flag stands only over a zero word without candidates
      if (part_zero === 1'b1 && (part_low != ZERO_BYTES || part_high != ZERO_BYTES))
        vtx_gating_report::fail($sformatf("%m: byte stage flagged zero over nonzero byte sums"));
      if (cell_zero === 1'b1 && cell_value != ZERO_WORD)
        vtx_gating_report::fail($sformatf("%m: cell stage flagged zero over a nonzero word"));
      for (int word = 0; word < WORDS; word++)
        if (window_zero[word] === 1'b1 && (window_value[word] != ZERO_WORD || window_seed[word] !== 4'd0))
          vtx_gating_report::fail($sformatf("%m: window word %0d flagged zero over a nonzero word or candidate",
                                            word));

      // every group that leaves the window with a candidate reaches the final stage, as its own word
      if (picked && final_word !== picked_word)
        vtx_gating_report::fail($sformatf("%m: group of word %0d reached the final stage as word %0d",
                                          picked_word, final_word));
      if (cell_valid === 1'b1 && cell_word >= FIRST_PICKED && leaving_seed !== 4'd0 && final_load !== 1'b1)
        vtx_gating_report::fail($sformatf("%m: group of word %0d left the window with candidates %b unpicked",
                                          cell_word - WINDOW_WORDS, leaving_seed));
    end
    picked = cell_valid === 1'b1 && cell_word >= FIRST_PICKED && leaving_seed !== 4'd0;
    picked_word = cell_word - WINDOW_WORDS;
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// Jet map row flags
module vertexer_jet_gating (
  input logic clk,
  input logic rst,
  input logic search_done,
  input logic search_sel,
  input logic search_skip,
  input logic [6:0] search_word,
  input logic [63:0] skipped_l0,
  input logic [63:0] skipped_l1,
  input logic [31:0] rows_a,
  input logic [31:0] rows_b
);
  bit rst_before = 1'b0;
  int skips = 0;

  always @(negedge clk) begin
    // every flag set as a core reset ends
    if (rst_before && rst === 1'b0 && (rows_a !== '1 || rows_b !== '1))
      vtx_gating_report::fail($sformatf("%m: jet map row flags not all set after a core reset"));

    // a skipped word holds zero in both lanes' copies
    if (rst === 1'b0 && search_skip === 1'b1) begin
      skips++;
      if (skipped_l0 !== 64'd0 || skipped_l1 !== 64'd0)
        vtx_gating_report::fail($sformatf("%m: jet search skipped word %0d of copy %0d, which holds %h and %h",
                                          search_word, search_sel, skipped_l0, skipped_l1));
    end

    // every flag of the searched copy clear once the search is done
    if (rst === 1'b0 && search_done === 1'b1 && (search_sel ? rows_b : rows_a) !== 32'd0)
      vtx_gating_report::fail($sformatf("%m: jet map row flags of copy %0d still set after the search", search_sel));
    rst_before = rst === 1'b1;
  end

  final
    $display("gating: jet search skipped %0d words", skips);
endmodule

// A histogram copy is read only for a fill update or a flagged scan word
module vtx_hist_read_gating (
  input logic       clk,
  input logic       rst,
  input logic [1:0] read,
  input logic [1:0] needed
);
  always @(negedge clk) begin
    if (rst === 1'b0 && read !== needed)
      vtx_gating_report::fail($sformatf("%m: histogram read enables %b where fills and flagged scan words need %b",
                                        read, needed));
  end
endmodule

// No unit clock runs once the block has settled idle
module vertexer_gating (
  input logic clk,
  input logic rst,
  input logic lane0_valid,
  input logic lane1_valid,
  input logic rec_valid,
  input logic status_busy,
  input logic [10:0] unit_clocks
);
  localparam int SETTLE_CYCLES = vtx_gating_timing::IDLE_SETTLE_CYCLES;
  localparam string UNITS [11] = '{"lane 0", "lane 1", "histogram fill 0", "histogram fill 1", "track store",
                                   "peak scan", "association", "jet fill 0", "jet fill 1", "jet search", "record"};
  int quiet = 0;
  int edges [11];
  int quiet_checked = 0;

  initial
    for (int unit = 0; unit < 11; unit++)
      edges[unit] = 0;

  for (genvar unit = 0; unit < 11; unit++) begin : g_unit
    always @(posedge unit_clocks[unit])
      edges[unit]++;
  end

  always @(negedge clk) begin
    if (quiet == SETTLE_CYCLES + 1 && quiet_checked == 0)
      $display("gating: block idle for %0d cycles at %0t, unit clocks watched", SETTLE_CYCLES, $time);
    if (quiet > SETTLE_CYCLES) begin
      quiet_checked++;
      for (int unit = 0; unit < 11; unit++)
        if (edges[unit] > 0)
          vtx_gating_report::fail($sformatf("%s clock runs with the block idle for %0d cycles", UNITS[unit], quiet));
    end
    for (int unit = 0; unit < 11; unit++)
      edges[unit] = 0;
    if (rst === 1'b0 && lane0_valid !== 1'b1 && lane1_valid !== 1'b1 && rec_valid !== 1'b1 && status_busy === 1'b0)
      quiet++;
    else
      quiet = 0;
  end

  final
    $display("gating: unit clocks watched in %0d cycles of a settled idle block", quiet_checked);
endmodule

// The cell value clock skips a zero word that follows a zero word
module vtx_cell_zero_rule (
  input logic clk,
  input logic rst,
  input logic unit_clock,
  input logic cell_value_clk,
  input logic part_valid,
  input logic part_zero
);
  logic zero_seen = 1'b0;

  // follow the cell stage's zero flag from the byte stage alone
  always @(posedge unit_clock)
    zero_seen <= rst === 1'b1 ? 1'b0 : (part_valid === 1'b1 ? part_zero === 1'b1 : zero_seen);

  vtx_gated_rule #(.NAME("cell value clock over a zero word")) u_rule (
    .clk       (clk),
    .rst       (rst),
    .gated_clk (cell_value_clk),
    .allowed   (rst | (part_valid & ~(part_zero & zero_seen)))
  );
endmodule

// A jet fill is idle exactly when its read, merge and write stages are empty
module vtx_fill_idle_rule (
  input logic clk,
  input logic rst,
  input logic fill_idle,
  input logic read_valid,
  input logic merge_valid,
  input logic write_valid
);
  bit armed = 1'b0;

  always @(negedge clk) begin
    if (armed && rst === 1'b0 && fill_idle !== ~(read_valid | merge_valid | write_valid))
      vtx_gating_report::fail($sformatf("%m: idle flag %b with the read, merge and write stages at %b%b%b",
                                        fill_idle, read_valid, merge_valid, write_valid));
    if (rst === 1'b1)
      armed = 1'b1;
  end
endmodule

// The peak scan's busy flag is 1 from the scan's start to its done
module vertexer_peak_busy_rule (
  input logic clk,
  input logic rst,
  input logic start,
  input logic done,
  input logic busy
);
  bit running = 1'b0;
  bit armed = 1'b0;

  always @(negedge clk) begin
    if (armed && rst === 1'b0 && busy !== (start === 1'b1 || running))
      vtx_gating_report::fail($sformatf("%m: peak scan busy flag %b %s", busy,
                                        running || start === 1'b1 ? "while the scan runs" : "with no scan running"));
    if (rst === 1'b1)
      armed = 1'b1;
  end

  // follow the scan from its start pulse to its done
  always @(posedge clk)
    running <= rst === 1'b1 ? 1'b0 : (running || start === 1'b1) && done !== 1'b1;
endmodule

// A track slot's clock runs only for a valid field written to that slot
// The ring is filled in order from slot 0 after every reset. A slot holds
// no reset value, so the rule allows no edge in a reset without a write.
module vtx_track_slot_rule (
  input logic clk,
  input logic rst,
  input logic write,
  input logic [7:0] slot_clocks
);
  int edges [8];
  logic [2:0] next_slot;
  bit [7:0] allowed_before;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  initial
    for (int slot = 0; slot < 8; slot++)
      edges[slot] = 0;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    always @(posedge slot_clocks[slot])
      edges[slot]++;
  end

  always @(posedge clk)
    next_slot <= rst === 1'b1 ? 3'd0 : next_slot + 3'(write === 1'b1);

  always @(negedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (armed && edges[slot] > 0 && !allowed_before[slot])
        vtx_gating_report::fail($sformatf("%m: slot %0d clock ran without a field written to it%s", slot,
                                          rst === 1'b1 ? " in a reset" : ""));
      edges[slot] = 0;
      allowed_before[slot] = write === 1'b1 && next_slot === 3'(slot);
    end

    // judge from the end of the first reset, before which the ring pointer is unknown
    if (rst === 1'b0 && reset_seen)
      armed = 1'b1;
    if (rst === 1'b1)
      reset_seen = 1'b1;
  end
endmodule

// The threshold register's clock runs only in a register reset or for a write of JET_SEED_MIN
// A write takes effect on the edge that raises bvalid, with the address and
// strobes of the last handshakes before it.
module vtx_seed_min_rule (
  input logic axi_clk,
  input logic axi_rst,
  input logic seed_min_clock,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic [3:0] s_axi_wstrb,
  input logic s_axi_bvalid
);
  localparam logic [11:0] SEED_MIN_ADDRESS = 12'h024;

  int edges = 0;
  bit address_taken = 1'b0;
  bit low_byte_taken = 1'b0;
  bit reset_at_edge = 1'b0;
  bit response_before = 1'b0;
  bit armed = 1'b0;

  always @(posedge seed_min_clock)
    edges++;

  // take the handshakes and the response as the edge finds them
  always @(posedge axi_clk) begin
    reset_at_edge <= axi_rst === 1'b1;
    response_before <= s_axi_bvalid === 1'b1;
    if (axi_rst === 1'b1) begin
      address_taken <= 1'b0;
      low_byte_taken <= 1'b0;
    end
    else begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        address_taken <= s_axi_awaddr[11:2] === SEED_MIN_ADDRESS[11:2];
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        low_byte_taken <= s_axi_wstrb[0] === 1'b1;
    end
  end

  always @(negedge axi_clk) begin
    if (armed && edges > 0 && !reset_at_edge
        && !(s_axi_bvalid === 1'b1 && !response_before && address_taken && low_byte_taken))
      vtx_gating_report::fail($sformatf("%m: JET_SEED_MIN clock ran without a register reset or a write of it"));
    edges = 0;
    if (axi_rst === 1'b1)
      armed = 1'b1;
  end
endmodule

bind vtx_event_ctrl vtx_event_ctrl_gating u_gating (
  .*,
  .unit_state ({clearing, clear_count, core_ready, lane_enable_l0, lane_enable_l1, status_core_ready,
                  pending, port_count, lead, next_beats[0], next_beats[1], active, next_active,
                  in_flag, in_count, hist_sel_l0, hist_sel_l1, store_wr_sel,
                  peak_busy, peak_pending, peak_count, peak_start, peak_sel, hist_sat_clear_l0, hist_sat_clear_l1, peak_sat,
                  assoc_busy, assoc_drain, assoc_count, assoc_done_count, written_count, assoc_start, assoc_sel,
                  store_rd_sel, jet_sel_l0, jet_sel_l1, bank_load, bank_full, cand_vtx_count, cand_vtx_bins, cand_hist_sat,
                  search_busy, seed_pending, search_count, search_done_count, search_start, search_sel,
                  jet_sat_clear_l0, jet_sat_clear_l1, search_sat, form, form_count, sent_count, status_busy, busy_last,
                  hist_clear_l0, hist_clear_l1, jet_clear_l0, jet_clear_l1, ahead_held[0], ahead_held[1]})
);
bind vtx_lane_in vtx_lane_in_gating u_gating (.*);
bind vtx_lane_in vtx_gated_rule #(.NAME("lane unit clock while holding")) u_gating_holding (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (unit_clock),
  .allowed   (rst | ~holding | (boundary_valid & ready_d) | derive_valid | field_stage_valid)
);
bind vtx_axi_regs vtx_axi_regs_gating u_gating (.*);
bind vtx_sram_1p_256x128 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (en));
bind vtx_sram_2p_128x64 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (rd_en | wr_en));
bind vtx_sram_2p_64x64 vtx_sram_gating u_gating (.clk, .rst, .macro_clk, .access (rd_en | wr_en));
bind vtx_track_store vtx_track_store_gating u_gating (.*);
bind vtx_track_store vtx_gated_rule #(.NAME("unit clock after the event's end")) u_gating_ended (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (unit_clock),
  .allowed   (rst | (ended != 2'b11) | word_valid | open | field_valid_l0 | field_valid_l1)
);
bind vtx_track_store vtx_gated_rule #(.NAME("skew clock")) u_gating_skew (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (skew_clock),
  .allowed   (rst | (issue_l0 ^ issue_l1) | issue_last_l0 | issue_last_l1 | open)
);
bind vtx_track_store vtx_gated_rule #(.NAME("lane 0 track ring clock")) u_gating_track_l0 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_lane[0].track_clock),
  .allowed   (rst | track_write[0])
);
bind vtx_track_store vtx_gated_rule #(.NAME("lane 1 track ring clock")) u_gating_track_l1 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_lane[1].track_clock),
  .allowed   (rst | track_write[1])
);
bind vtx_assoc vtx_assoc_gating u_gating (.*);
bind vtx_assoc vtx_gated_rule #(.NAME("end count clock")) u_gating_tail (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (tail_clock),
  .allowed   (rst | ((start | pacing) & pace_last) | (tail != 3'd0) | sum_fold | done)
);
bind vtx_peak_scan vtx_peak_scan_gating u_gating (.*);
// The derivative's fill forwards from its read stage, one stage before the merge
bind vtx_hist_fill vtx_hist_fill_gating u_gating (
  .clk, .rst, .write_valid, .write_data, .old_data,
  .merge_valid    (read_valid),
  .merge_from_old (read_from_old)
);
bind vtx_hist_fill vtx_hist_read_gating u_read_gating (
  .clk    (clk),
  .rst    (rst),
  .read   (mem_rd_en),
  .needed ({g_port[1].fill_read | scan_read[1], g_port[0].fill_read | scan_read[0]})
);
bind vertexer vtx_hist_flags_gating u_flags_gating (
  .clk           (clk),
  .rst           (rst),
  .start         (peak_start),
  .sel           (peak_sel),
  .memory_l0_a   (u_hist_fill_l0.g_lane0.u_hist_l0_a.u_macro.memory),
  .memory_l0_b   (u_hist_fill_l0.g_lane0.u_hist_l0_b.u_macro.memory),
  .memory_l1_a   (u_hist_fill_l1.g_lane1.u_hist_l1_a.u_macro.memory),
  .memory_l1_b   (u_hist_fill_l1.g_lane1.u_hist_l1_b.u_macro.memory),
  .occupied_l0_a (u_hist_fill_l0.g_port[0].occupied),
  .occupied_l0_b (u_hist_fill_l0.g_port[1].occupied),
  .occupied_l1_a (u_hist_fill_l1.g_port[0].occupied),
  .occupied_l1_b (u_hist_fill_l1.g_port[1].occupied)
);

bind vtx_jet_search vtx_cell_zero_rule u_cell_zero_rule (.*);
bind vtx_jet_search vtx_jet_search_gating #(.WORDS($size(window_seed))) u_gating (.*);

// each half of the seed list loads only at a start or when the upper candidate enters it
bind vtx_jet_search vtx_gated_rule #(.NAME("seed list clock of slots 0 to 3")) u_gating_list_first (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (list_clk[0]),
  .allowed   (rst | start | (candidate_valid & upper_above[3]))
);
bind vtx_jet_search vtx_gated_rule #(.NAME("seed list clock of slots 4 to 7")) u_gating_list_second (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (list_clk[1]),
  .allowed   (rst | start | (candidate_valid & upper_above[7]))
);

// row flags of each jet map copy change only with a held fill write or a search clear
bind vtx_jet_search vtx_gated_rule #(.NAME("row flag clock of copy a")) u_gating_rows_a (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_rows[0].row_clk),
  .allowed   (rst | write_held_l0[0] | write_held_l1[0] | g_rows[0].row_clear)
);
bind vtx_jet_search vtx_gated_rule #(.NAME("row flag clock of copy b")) u_gating_rows_b (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_rows[1].row_clk),
  .allowed   (rst | write_held_l0[1] | write_held_l1[1] | g_rows[1].row_clear)
);

// taken flags clock only while the lane is open or a beat was just taken
bind vtx_lane_in vtx_gated_rule #(.NAME("taken clock")) u_gating_taken (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (taken_clock),
  .allowed   (rst | ready_q | taken)
);

// lane lead counts change only with beats out of step, a last beat, a next-event beat or an end
bind vtx_event_ctrl vtx_gated_rule #(.NAME("lane lead count clock")) u_gating_ahead (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (ahead_clock),
  .allowed   (rst | event_end | (taken_now[0] ^ taken_now[1]) | (|taken_next) | (~active & (|taken_now))
              | last_taken_l0 | last_taken_l1)
);

// the record count's upper byte steps only as a sent record wraps the lower byte
bind vtx_event_ctrl vtx_gated_rule #(.NAME("record count upper clock")) u_gating_sent_high (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (sent_high_clock),
  .allowed   (rst | (record_sent & (&sent_low)))
);

// the record number's upper byte steps only as a formed record wraps the lower byte
bind vtx_record vtx_gated_rule #(.NAME("record number upper clock")) u_gating_number_high (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (number_high_clock),
  .allowed   (rst | (form & (&number_low)))
);

// the threshold copy loads only when the register differs from it
bind vtx_record vtx_gated_change #(.NAME("threshold copy clock"), .WIDTH(8)) u_gating_seed_min (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (seed_min_clock),
  .state     (seed_min_copy)
);

// held fill writes clock only with a fill write or in the cycle after one
bind vtx_jet_search vtx_gated_rule #(.NAME("held write clock")) u_gating_write (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (write_clk),
  .allowed   (rst | (|row_write_l0) | (|row_write_l1) | (|write_held_l0) | (|write_held_l1))
);

// fill stages clock only with a word in them, the stored copy only where no update hands it over
bind vtx_hist_fill vtx_gated_rule #(.NAME("update capture clock")) u_gating_read (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (read_clk),
  .allowed   (rst | upd_valid)
);
bind vtx_hist_fill vtx_gated_rule #(.NAME("stored word clock")) u_gating_stored (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (stored_clk),
  .allowed   (rst | read_valid & ~read_forward)
);
bind vtx_jet_fill vtx_gated_rule #(.NAME("update capture clock")) u_gating_read (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (read_clk),
  .allowed   (rst | upd_valid)
);
bind vtx_jet_fill vtx_gated_rule #(.NAME("stored word clock")) u_gating_stored (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (stored_clk),
  .allowed   (rst | read_valid & ~read_forward)
);

// scan flag registers of each histogram copy clock only with a scan read, a fill write or a reset
bind vtx_hist_fill vtx_gated_rule #(.NAME("scan flag clock of copy 0")) u_gating_scan_flag_0 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_port[0].scan_flag_clk),
  .allowed   (rst | scan_rd_en | g_port[0].fill_write)
);
bind vtx_hist_fill vtx_gated_rule #(.NAME("scan flag clock of copy 1")) u_gating_scan_flag_1 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_port[1].scan_flag_clk),
  .allowed   (rst | scan_rd_en | g_port[1].fill_write)
);

// jet map read selects load only with a search read
bind vtx_jet_fill vtx_gated_rule #(.NAME("read select clock")) u_gating_scan_sel (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (scan_sel_clk),
  .allowed   (rst | scan_rd_en)
);

// peak scan stages skip groups that are zero and follow zero groups, and flags load with a window
bind vtx_peak_scan vtx_gated_rule #(.NAME("window clock")) u_gating_window (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (window_clk),
  .allowed   (rst | hist_valid & ~(window_zero & hist_zero & previous_zero))
);
bind vtx_peak_scan vtx_gated_rule #(.NAME("previous bin clock")) u_gating_bin_previous (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (bin_previous_clk),
  .allowed   (rst | hist_valid & ~(bin_previous_zero & bin_previous_cleared))
);
bind vtx_peak_scan vtx_gated_rule #(.NAME("key flag clock")) u_gating_flag (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (flag_clk),
  .allowed   (rst | window_valid)
);

// jet search partial sums skip a zero word behind a zero word
bind vtx_jet_search vtx_gated_rule #(.NAME("partial sum clock")) u_gating_part (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (part_clk),
  .allowed   (rst | sum_valid & ~(read_zero & part_zero))
);

// association window reach loads only for a passing field, its control with a field or a reach
bind vtx_assoc vtx_gated_rule #(.NAME("lane 0 reach clock")) u_gating_reach_0 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_lane[0].reach_clock),
  .allowed   (rst | field_pass[0])
);
bind vtx_assoc vtx_gated_rule #(.NAME("lane 1 reach clock")) u_gating_reach_1 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_lane[1].reach_clock),
  .allowed   (rst | field_pass[1])
);
bind vtx_assoc vtx_gated_rule #(.NAME("reach control clock")) u_gating_control_reach (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (control_clock[2]),
  .allowed   (rst | field_valid | reach_valid)
);

// each vertex's sums clear only at a start, a clear or a reset
bind vtx_assoc vtx_gated_rule #(.NAME("vertex 0 clear clock")) u_gating_clear_0 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_sum[0].clear_clock),
  .allowed   (rst | start | g_sum[0].clear[0])
);
bind vtx_assoc vtx_gated_rule #(.NAME("vertex 1 clear clock")) u_gating_clear_1 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_sum[1].clear_clock),
  .allowed   (rst | start | g_sum[1].clear[0])
);
bind vtx_assoc vtx_gated_rule #(.NAME("vertex 2 clear clock")) u_gating_clear_2 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_sum[2].clear_clock),
  .allowed   (rst | start | g_sum[2].clear[0])
);
bind vtx_assoc vtx_gated_rule #(.NAME("vertex 3 clear clock")) u_gating_clear_3 (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (g_sum[3].clear_clock),
  .allowed   (rst | start | g_sum[3].clear[0])
);

// the record's output stage clocks only when the port takes a beat or holds none
bind vtx_record vtx_gated_rule #(.NAME("record output clock"), .AT_RISE(1)) u_gating_output (
  .clk       (clk),
  .rst       (rst),
  .gated_clk (output_clock),
  .allowed   (rst | rec_ready | ~beat_valid)
);

bind vertexer vertexer_jet_gating u_jet_gating (
  .clk         (clk),
  .rst         (rst),
  .search_done (u_jet_search.done),
  .search_sel  (u_jet_search.sel),
  .search_skip (u_jet_search.feed_active & ~u_jet_search.feed_read),
  .search_word (u_jet_search.feed_word),
  .skipped_l0  (u_jet_search.sel ? u_jet_fill_l0.g_lane0.u_jetmap_l0_b.u_macro.memory[u_jet_search.feed_word]
                                 : u_jet_fill_l0.g_lane0.u_jetmap_l0_a.u_macro.memory[u_jet_search.feed_word]),
  .skipped_l1  (u_jet_search.sel ? u_jet_fill_l1.g_lane1.u_jetmap_l1_b.u_macro.memory[u_jet_search.feed_word]
                                 : u_jet_fill_l1.g_lane1.u_jetmap_l1_a.u_macro.memory[u_jet_search.feed_word]),
  .rows_a      (u_jet_search.row_used[0]),
  .rows_b      (u_jet_search.row_used[1])
);
bind vertexer vertexer_gating u_gating (
  .clk         (clk),
  .rst         (rst),
  .lane0_valid (lane0_valid),
  .lane1_valid (lane1_valid),
  .rec_valid   (rec_valid),
  .status_busy (status_busy),
  .unit_clocks ({u_record.unit_clock, u_jet_search.unit_clock, u_jet_fill_l1.unit_clock,
                 u_jet_fill_l0.unit_clock, u_assoc.unit_clock, u_peak_scan.unit_clock,
                 u_track_store.unit_clock, u_hist_fill_l1.unit_clock, u_hist_fill_l0.unit_clock,
                 u_lane_in_l1.unit_clock, u_lane_in_l0.unit_clock})
);

bind vtx_jet_fill vtx_fill_idle_rule u_idle_rule (.*);
bind vertexer vertexer_peak_busy_rule u_peak_busy_rule (
  .clk   (clk),
  .rst   (rst),
  .start (u_peak_scan.start),
  .done  (u_peak_scan.done),
  .busy  (u_event_ctrl.peak_busy)
);

// each lane's track slots clock only for a valid field written to them
bind vtx_track_store vtx_track_slot_rule u_slot_rule_l0 (
  .clk         (clk),
  .rst         (rst),
  .write       (field_valid_l0 & field_l0[0]),
  .slot_clocks ({g_lane[0].g_slot[7].slot_clock, g_lane[0].g_slot[6].slot_clock, g_lane[0].g_slot[5].slot_clock,
                 g_lane[0].g_slot[4].slot_clock, g_lane[0].g_slot[3].slot_clock, g_lane[0].g_slot[2].slot_clock,
                 g_lane[0].g_slot[1].slot_clock, g_lane[0].g_slot[0].slot_clock})
);
bind vtx_track_store vtx_track_slot_rule u_slot_rule_l1 (
  .clk         (clk),
  .rst         (rst),
  .write       (field_valid_l1 & field_l1[0]),
  .slot_clocks ({g_lane[1].g_slot[7].slot_clock, g_lane[1].g_slot[6].slot_clock, g_lane[1].g_slot[5].slot_clock,
                 g_lane[1].g_slot[4].slot_clock, g_lane[1].g_slot[3].slot_clock, g_lane[1].g_slot[2].slot_clock,
                 g_lane[1].g_slot[1].slot_clock, g_lane[1].g_slot[0].slot_clock})
);

bind vtx_axi_regs vtx_seed_min_rule u_seed_min_rule (.*);
