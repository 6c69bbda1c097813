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

  // Seed threshold
  // The kept list is sorted by pT, so clearing its slots below the threshold
  // gives the same seeds as refusing the candidates below it.
  logic [199:0] seeds_kept;

  for (genvar slot = 0; slot < 8; slot++) begin : g_seed_min
    logic [15:0] seed_pt;
    logic        seed_pass;

    assign seed_pt = seeds[25 * slot + 9 +: 16];
    assign seed_pass = (|seed_pt[15:8]) | (seed_pt[7:0] >= seed_min);
    assign seeds_kept[25 * slot +: 25] = seeds[25 * slot +: 25] & {25{seed_pass}};
  end

  // Record register
  logic [511:0] record;
  logic [15:0]  event_number;
  logic         form_sel;
  logic [284:0] form_bank;
  logic         record_clock;
  logic         number_clock;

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
    record[511:312] <= seeds_kept;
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
      event_number <= '0;
      form_sel <= 1'b0;
    end
    else begin
      event_number <= event_number + 16'd1;
      form_sel <= ~form_sel;
    end
  end

  // Output stage
  logic [1:0] next_beat;
  logic       output_load;
  logic       data_load;
  logic       data_clock;

  // rec_ready reaches only the load enables, never the data inputs.
  assign output_load = ~beat_valid | rec_ready;
  assign data_load = output_load & record_full;

  vtx_clock_gate u_gate_data (
    .clk         (unit_clock),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rec_data <= record[128 * next_beat +: 128];
  end

  // step the beats and free the record register after beat 3
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      beat_valid <= 1'b0;
      rec_last <= 1'b0;
      record_full <= 1'b0;
      next_beat <= '0;
      record_sent <= 1'b0;
    end
    else begin
      if (output_load) begin
        beat_valid <= record_full;
      end
      if (form) begin
        record_full <= 1'b1;
      end
      else if (data_load && next_beat == 2'd3) begin
        record_full <= 1'b0;
      end
      if (data_load) begin
        rec_last <= next_beat == 2'd3;
        next_beat <= next_beat + 2'd1;
      end
      record_sent <= rec_valid & rec_ready & rec_last;
    end
  end

  assign record_free = ~record_full;

  // Drop the beat in the reset's first cycle
  // The beat flops clear one edge after rst rises, and the formatter must
  // not take a beat while the block is in reset.
  assign rec_valid = beat_valid & ~rst;

endmodule
