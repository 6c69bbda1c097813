// Track store
module vtx_track_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue_l0,
  input  logic         issue_last_l0,
  input  logic         issue_l1,
  input  logic         issue_last_l1,
  output logic         space_l0,
  output logic         space_l1,

  input  logic         field_valid_l0,
  input  logic         field_last_l0,
  // Bits 63:47 of a stored field are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  field_l0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         field_valid_l1,
  input  logic         field_last_l1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  field_l1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         open,
  input  logic         wr_sel,
  output logic         store_done,

  input  logic         rd_sel,
  output logic [8:0]   pair_count,
  output logic [8:0]   stored_count,
  input  logic         tb_rd_en,
  input  logic [7:0]   tb_rd_addr,
  output logic [127:0] tb_rd_data
);

  // Lane skew at issue
  logic signed [9:0] ahead;
  logic signed [9:0] ahead_next;
  logic [1:0]        issued_last;
  logic [1:0]        issued_last_next;
  logic              skew_clock;

  // Beats issued on both lanes at once leave the skew as it was, so only a
  // lone issue, a last beat or the open steps it.
  vtx_clock_gate u_gate_skew (
    .clk         (clk),
    .enable      (rst | (issue_l0 ^ issue_l1) | issue_last_l0 | issue_last_l1 | open),
    .test_enable (scan_en),
    .gated_clk   (skew_clock)
  );

  // Lane 0 may issue beat i while lane 1 has issued more than i - 8 beats.
  // Both pipelines have the same depth, so no skew buffer holds more than 8.
  // The skew one up and one down and their limit compares come from the
  // register alone, and the issues only pick among them, because the issues
  // arrive late in the cycle.
  logic signed [9:0] ahead_up;
  logic signed [9:0] ahead_down;
  logic              step_up;
  logic              step_down;
  logic              below_limit;
  logic              above_limit;

  assign ahead_up = ahead + 10'sd1;
  assign ahead_down = ahead - 10'sd1;
  assign step_up = issue_l0 & ~issue_l1;
  assign step_down = issue_l1 & ~issue_l0;

  always_comb begin
    ahead_next = ahead;
    below_limit = ahead < 10'sd8;
    above_limit = ahead > -10'sd8;
    if (open) begin
      ahead_next = 10'sd0;
      below_limit = 1'b1;
      above_limit = 1'b1;
    end
    else if (step_up) begin
      ahead_next = ahead_up;
      below_limit = ahead < 10'sd7;
      above_limit = ahead > -10'sd9;
    end
    else if (step_down) begin
      ahead_next = ahead_down;
      below_limit = ahead < 10'sd9;
      above_limit = ahead > -10'sd7;
    end
  end

  assign issued_last_next = open ? 2'b00 : (issued_last | {issue_last_l1, issue_last_l0});

  always_ff @(posedge skew_clock) begin
    if (rst) begin
      ahead <= '0;
      issued_last <= '0;
      space_l0 <= 1'b1;
      space_l1 <= 1'b1;
    end
    else begin
      ahead <= ahead_next;
      issued_last <= issued_last_next;
      space_l0 <= issued_last_next[1] | below_limit;
      space_l1 <= issued_last_next[0] | above_limit;
    end
  end

  // Unit clock
  // The buffers and the word writer run only while a field arrives, a
  // buffer holds one or a word is in flight, and for the open that clears
  // the ended event.
  logic unit_clock;
  logic unit_busy;
  logic unit_busy_next;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | field_valid_l0 | field_valid_l1 | unit_busy | open),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // Skew buffers
  logic [1:0]  field_valid;
  logic [1:0]  track_write;
  logic [47:0] field_in [2];
  logic [1:0]  fifo_marks [2][8];
  logic [45:0] fifo_fields [2][8];
  logic [2:0]  write_ptr [2];
  logic [2:0]  read_ptr [2];
  logic [3:0]  fill [2];
  logic [47:0] fifo_head [2];
  logic [1:0]  half_clock;
  logic [1:0]  ended;
  logic [1:0]  have;
  logic [1:0]  pop;
  logic        write;
  logic [1:0]  half_valid;
  logic [1:0]  ending;
  logic        final_pair;
  logic        store;

  assign field_valid = {field_valid_l1, field_valid_l0};
  assign field_in[0] = {field_last_l0, field_l0[46:0]};
  assign field_in[1] = {field_last_l1, field_l1[46:0]};
  assign track_write = field_valid & {field_in[1][0], field_in[0][0]};

  // A lane that has ended gives invalid halves until the other ends too.
  assign have = {(fill[1] != 4'd0) | ended[1], (fill[0] != 4'd0) | ended[0]};
  assign write = &have & ~&ended;
  assign pop = {2{write}} & ~ended;

  // Store a pair only when a half passed the cuts, or when the pair ends the
  // event, so that every event keeps at least one word for its association.
  assign half_valid = {~ended[1] & fifo_head[1][0], ~ended[0] & fifo_head[0][0]};
  assign ending = ended | (pop & {fifo_head[1][47], fifo_head[0][47]});
  assign final_pair = write & (&ending);
  assign store = write & ((|half_valid) | final_pair);

  // Each buffer keeps the valid and last marks of every field, and the
  // track fields of valid ones only, in a second ring with its own pointers.
  // The head's fields then change only when a valid field is taken.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic entry_clock [8];
    logic track_clock;
    logic [2:0] track_write_ptr;
    logic [2:0] track_read_ptr;

    assign fifo_head[lane] = {fifo_marks[lane][read_ptr[lane]][1], fifo_fields[lane][track_read_ptr],
                              fifo_marks[lane][read_ptr[lane]][0]};

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic [1:0] entry_marks;

      vtx_clock_gate u_gate_entry (
        .clk         (unit_clock),
        .enable      (field_valid[lane] & (write_ptr[lane] == 3'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[entry])
      );

      always_ff @(posedge entry_clock[entry]) begin
        entry_marks <= {field_in[lane][47], field_in[lane][0]};
      end

      assign fifo_marks[lane][entry] = entry_marks;
    end

    // open the track ring only for a valid field
    vtx_clock_gate u_gate_track (
      .clk         (clk),
      .enable      (rst | track_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (track_clock)
    );

    always_ff @(posedge track_clock) begin
      if (rst) begin
        track_write_ptr <= '0;
      end
      else begin
        track_write_ptr <= track_write_ptr + 3'd1;
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic        slot_clock;
      logic [45:0] slot_fields;

      vtx_clock_gate u_gate_slot (
        .clk         (track_clock),
        .enable      (track_write[lane] & (track_write_ptr == 3'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_fields <= field_in[lane][46:1];
      end

      assign fifo_fields[lane][slot] = slot_fields;
    end

    // step the track ring's read pointer with each valid field taken
    always_ff @(posedge half_clock[lane]) begin
      if (rst) begin
        track_read_ptr <= '0;
      end
      else begin
        track_read_ptr <= track_read_ptr + 3'd1;
      end
    end

    // step the pointers and mark the lane's end
    always_ff @(posedge unit_clock) begin
      if (rst) begin
        write_ptr[lane] <= '0;
        read_ptr[lane] <= '0;
        fill[lane] <= '0;
        ended[lane] <= 1'b0;
      end
      else begin
        write_ptr[lane] <= write_ptr[lane] + 3'(field_valid[lane]);
        read_ptr[lane] <= read_ptr[lane] + 3'(pop[lane]);
        fill[lane] <= fill[lane] + 4'(field_valid[lane]) - 4'(pop[lane]);
        ended[lane] <= (ended[lane] | (pop[lane] & fifo_head[lane][47])) & ~open;
      end
    end
  end

  // Word writer
  logic [127:0] word;
  logic [7:0]   word_addr;
  logic [8:0]   pair_index;
  logic [8:0]   stored_index;
  logic         word_valid;
  logic         word_clock;
  logic         pair_clock;
  logic         stored_clock;
  logic [8:0]   copy_pairs [2];
  logic [8:0]   copy_stored [2];
  logic         copy_clock [2];

  logic [1:0]   word_track_valid;
  logic [45:0]  word_fields [2];

  vtx_clock_gate u_gate_word (
    .clk         (unit_clock),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  // register the word so that the macro pins see flops
  always_ff @(posedge word_clock) begin
    word_track_valid <= half_valid;
    word_addr <= stored_index[7:0];
  end

  // An invalid half is written with its valid bit clear and the fields of
  // the half before, which are never read.
  for (genvar lane = 0; lane < 2; lane++) begin : g_half
    logic [45:0] half_fields;

    vtx_clock_gate u_gate_half (
      .clk         (unit_clock),
      .enable      (rst | (write & half_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (half_clock[lane])
    );

    always_ff @(posedge half_clock[lane]) begin
      half_fields <= fifo_head[lane][46:1];
    end

    assign word_fields[lane] = half_fields;
  end

  assign word = {17'd0, word_fields[1], word_track_valid[1], 17'd0, word_fields[0], word_track_valid[0]};

  vtx_clock_gate u_gate_pair (
    .clk         (unit_clock),
    .enable      (rst | write | open),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  // count the pairs of the event
  always_ff @(posedge pair_clock) begin
    if (rst || open) begin
      pair_index <= '0;
    end
    else begin
      pair_index <= pair_index + 9'd1;
    end
  end

  vtx_clock_gate u_gate_stored (
    .clk         (unit_clock),
    .enable      (rst | store | open),
    .test_enable (scan_en),
    .gated_clk   (stored_clock)
  );

  // count the stored words of the event
  always_ff @(posedge stored_clock) begin
    if (rst || open) begin
      stored_index <= '0;
    end
    else begin
      stored_index <= stored_index + 9'd1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= store;
    end
  end

  // keep both counts of each copy for its association
  for (genvar copy = 0; copy < 2; copy++) begin : g_count
    vtx_clock_gate u_gate_copy_count (
      .clk         (unit_clock),
      .enable      (final_pair & (wr_sel == 1'(copy))),
      .test_enable (scan_en),
      .gated_clk   (copy_clock[copy])
    );

    logic [8:0] count_pairs;
    logic [8:0] count_stored;

    always_ff @(posedge copy_clock[copy]) begin
      count_pairs <= pair_index + 9'd1;
      count_stored <= stored_index + 9'd1;
    end

    assign copy_pairs[copy] = count_pairs;
    assign copy_stored[copy] = count_stored;
  end

  // keep the unit clock while a buffer holds a field or a word is in flight
  assign unit_busy_next = write | (fill[0] + 4'(field_valid[0]) != 4'd0) | (fill[1] + 4'(field_valid[1]) != 4'd0)
                        | (pop != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end
    else begin
      unit_busy <= unit_busy_next;
    end
  end

  assign store_done = &ended & ~word_valid;
  assign pair_count = rd_sel ? copy_pairs[1] : copy_pairs[0];
  assign stored_count = rd_sel ? copy_stored[1] : copy_stored[0];

  // Track buffer copies
  logic         write_a;
  logic         write_b;
  logic [127:0] rd_data_a;
  logic [127:0] rd_data_b;

  // The write copy and the read copy always differ.
  assign write_a = word_valid & ~wr_sel;
  assign write_b = word_valid & wr_sel;

  vtx_sram_1p_256x128 u_trkbuf_a (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (write_a | (tb_rd_en & ~rd_sel)),
    .wr_en   (write_a),
    .addr    (wr_sel ? tb_rd_addr : word_addr),
    .wr_data (word),
    .rd_data (rd_data_a)
  );

  vtx_sram_1p_256x128 u_trkbuf_b (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (write_b | (tb_rd_en & rd_sel)),
    .wr_en   (write_b),
    .addr    (wr_sel ? word_addr : tb_rd_addr),
    .wr_data (word),
    .rd_data (rd_data_b)
  );

  assign tb_rd_data = rd_sel ? rd_data_b : rd_data_a;

endmodule
