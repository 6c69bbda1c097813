// Event record
module vtx_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   bank_load,
  input  logic [279:0] vtx_slots,
  input  logic         sum_sat,
  input  logic [2:0]   vtx_count,
  input  logic         hist_sat,

  input  logic         form,
  input  logic [199:0] seeds,
  input  logic         seed_sat,
  input  logic         jet_sat,
  input  logic [7:0]   seed_min,
  output logic         record_free,
  output logic         record_sent,

  output logic         rec_valid,
  output logic         rec_last,
  output logic [127:0] rec_data,
  input  logic         rec_ready
);

  // Unit clock
  // The unit runs from a bank load or a record formed until the last beat
  // has left and its sent pulse is over.
  logic unit_clock;
  logic record_full;
  logic beat_valid;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | (|bank_load) | form | record_full | beat_valid | record_sent),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Vertex results by copy parity
  logic [284:0] bank [2];
  logic         bank_clock [2];

  // An association can finish before the jet search of the event ahead of
  // it, so each parity keeps its own results until its record is formed.
  for (genvar copy = 0; copy < 2; copy++) begin : g_bank
    vtx_clock_gate u_gate_bank (
      .clk         (unit_clock),
      .enable      (bank_load[copy]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock[copy])
    );

    logic [284:0] bank_word;

    always_ff @(posedge bank_clock[copy]) begin
      bank_word <= {hist_sat, sum_sat, vtx_count, vtx_slots};
    end

    assign bank[copy] = bank_word;
  end

  // Threshold copy
  // The compares read a clk copy of JET_SEED_MIN, which loads on the edge
  // after the axi_clk register changes, so the path from the register ends
  // at eight flip-flops. The gate hangs on clk because a write can come while
  // the unit clock is stopped. It also opens through a core reset, so the
  // copy is defined after power-up and stays equal to the kept register.
  logic [7:0] seed_min_copy;
  logic       seed_min_clock;

  vtx_clock_gate u_gate_seed_min (
    .clk         (clk),
    .enable      (rst | (seed_min_copy != seed_min)),
    .test_enable (scan_en),
    .gated_clk   (seed_min_clock)
  );

  always_ff @(posedge seed_min_clock) begin
    seed_min_copy <= seed_min;
  end

  // Seed threshold
  // The kept list is sorted by pT, so clearing its slots below the threshold
  // gives the same seeds as refusing the candidates below it. Each slot's
  // pass bit is taken with the record and applied as the beats leave.
  logic [7:0] seed_pass_next;

  for (genvar slot = 0; slot < 8; slot++) begin : g_seed_min
    logic [15:0] seed_pt;

    assign seed_pt = seeds[25 * slot + 9 +: 16];
    assign seed_pass_next[slot] = (|seed_pt[15:8]) | (seed_pt[7:0] >= seed_min_copy);
  end

  // Record register
  logic [511:0] record;
  logic [7:0]   seed_pass;
  logic [15:0]  event_number;
  logic [7:0]   number_low;
  logic [7:0]   number_high;
  logic         form_sel;
  logic [284:0] form_bank;
  logic         record_clock;
  logic         number_clock;
  logic         number_high_clock;

  assign form_bank = bank[form_sel];

  vtx_clock_gate u_gate_record (
    .clk         (unit_clock),
    .enable      (form),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  // form the header, vertex slots and seeds
  always_ff @(posedge record_clock) begin
    record[15:0] <= event_number;
    record[18:16] <= form_bank[282:280];
    record[19] <= form_bank[284];
    record[20] <= form_bank[283];
    record[21] <= jet_sat | seed_sat;
    record[31:22] <= '0;
    record[311:32] <= form_bank[279:0];
    record[511:312] <= seeds;
    seed_pass <= seed_pass_next;
  end

  vtx_clock_gate u_gate_number (
    .clk         (unit_clock),
    .enable      (rst | form),
    .test_enable (scan_en),
    .gated_clk   (number_clock)
  );

  // number the events and alternate the banks
  always_ff @(posedge number_clock) begin
    if (rst) begin
      number_low <= '0;
      form_sel <= 1'b0;
    end
    else begin
      number_low <= number_low + 8'd1;
      form_sel <= ~form_sel;
    end
  end

  // step the upper byte as the lower one wraps
  vtx_clock_gate u_gate_number_high (
    .clk         (unit_clock),
    .enable      (rst | (form & (&number_low))),
    .test_enable (scan_en),
    .gated_clk   (number_high_clock)
  );

  always_ff @(posedge number_high_clock) begin
    if (rst) begin
      number_high <= '0;
    end
    else begin
      number_high <= number_high + 8'd1;
    end
  end

  assign event_number = {number_high, number_low};

  // Seed slots cleared below the threshold
  logic [511:0] record_kept;

  assign record_kept[311:0] = record[311:0];

  for (genvar slot = 0; slot < 8; slot++) begin : g_seed_kept
    assign record_kept[312 + 25 * slot +: 25] = record[312 + 25 * slot +: 25] & {25{seed_pass[slot]}};
  end

  // Output stage
  logic [3:0] beat_select;
  logic       output_load;
  logic       output_clock;
  logic       data_clock;
  logic       beat_sent;
  logic       sent_seen;

  // rec_ready passes one gate, which opens the output stage's clock and
  // frees the record register. It reaches no other cell.
  assign output_load = rec_ready | ~beat_valid | rst;

  vtx_clock_gate u_gate_output (
    .clk         (unit_clock),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // load the next beat, and keep rec_data through a core reset
  vtx_clock_gate u_gate_data (
    .clk         (output_clock),
    .enable      (record_full & ~rst),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // select the beat with one flip-flop a beat
  always_ff @(posedge data_clock) begin
    rec_data <= ({128{beat_select[0]}} & record_kept[127:0])
              | ({128{beat_select[1]}} & record_kept[255:128])
              | ({128{beat_select[2]}} & record_kept[383:256])
              | ({128{beat_select[3]}} & record_kept[511:384]);
  end

  // step the beats and note a beat 3 taken
  always_ff @(posedge output_clock) begin
    if (rst) begin
      beat_valid <= 1'b0;
      rec_last <= 1'b0;
      beat_select <= 4'b0001;
      beat_sent <= 1'b0;
    end
    else begin
      beat_valid <= record_full;
      if (record_full) begin
        rec_last <= beat_select[3];
        beat_select <= {beat_select[2:0], beat_select[3]};
      end
      beat_sent <= beat_valid & rec_last;
    end
  end

  // free the record register as beat 3 loads
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      record_full <= 1'b0;
      sent_seen <= 1'b0;
    end
    else begin
      if (form) begin
        record_full <= 1'b1;
      end
      else if (output_load && beat_select[3]) begin
        record_full <= 1'b0;
      end
      sent_seen <= beat_sent;
    end
  end

  // Pulse for one cycle after beat 3 was taken
  // beat_sent can stay set while the output clock waits for rec_ready, so
  // the pulse ends with its delayed copy on the unit clock.
  assign record_sent = beat_sent & ~sent_seen;

  assign record_free = ~record_full;

  // Drop the beat in the reset's first cycle
  // The beat flops clear one edge after rst rises, and the formatter must
  // not take a beat while the block is in reset.
  assign rec_valid = beat_valid & ~rst;

endmodule
