// Jet seed search

module vtx_jet_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         sel,
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  output logic         wr_en,
  output logic [6:0]   wr_addr,
  input  logic [63:0]  rd_data_l0,
  input  logic [63:0]  rd_data_l1,
  input  logic [1:0]   row_write_l0,
  input  logic [4:0]   row_phi_l0,
  input  logic [1:0]   row_write_l1,
  input  logic [4:0]   row_phi_l1,
  output logic         done,
  output logic [199:0] seeds,
  output logic         seed_sat
);

  localparam int NUM_SEEDS = 8;

  logic          feed_active;
  logic [6:0]    feed_word;
  logic          feed_read;
  logic [31:0]   row_used [2];
  logic [4:0]    next_row;
  logic [4:0]    row_ahead;
  logic          next_used;

  logic          sum_valid;
  logic          part_valid;
  logic [8:0]    part_low [4];
  logic [8:0]    part_high [4];

  logic          cell_valid;
  logic [6:0]    cell_word;
  logic [16:0]   cell_value [4];
  logic [4:0]    cell_row;
  logic [1:0]    cell_quad;

  logic          window_clk;
  logic [16:0]   window_value [5][4];
  logic [3:0]    window_seed [5];
  logic [3:0]    window_seed_next [5];
  logic [3:0]    leaving_seed;
  logic [3:0]    new_seed;

  logic          saved_load;
  logic          saved_clk;
  logic [16:0]   saved_value [4][4];
  logic [3:0]    saved_seed [4];
  logic [3:0]    saved_seed_next [4];

  logic [16:0]   left_value [4];
  logic [3:0]    left_exists;
  logic [3:0]    left_at_least;
  logic [16:0]   above_value [6];
  logic [5:0]    above_exists;
  logic [2:0]    above_at_least [4];
  logic [16:0]   wrap_row [18];
  logic [16:0]   wrap_value [6];
  logic [5:0]    wrap_exists;
  logic [2:0]    wrap_at_least [4];
  logic [1:0]    wrap_quad;
  logic [5:0]    above_keep;
  logic [5:0]    wrap_keep;
  logic [7:0]    wrap_keep_wide;

  logic          last_compare;
  logic          tail_active;
  logic          tail_run;
  logic          tail_clk;
  logic [8:0]    tail_taken;
  logic [8:0]    tail_pending;
  logic [8:0]    tail_pick;
  logic          tail_end;
  logic          finish;

  logic          final_load;
  logic          final_valid;
  logic          final_clk;
  logic [16:0]   final_value [4];
  logic [3:0]    final_seed;
  logic [6:0]    final_word;
  logic [16:0]   group_value [4];
  logic [3:0]    group_seed;
  logic [6:0]    group_word;

  logic [1:0]    first_place;
  logic [1:0]    second_place;
  logic          second_valid;
  logic          second_first;

  logic          candidate_valid;
  logic          candidate_clk;
  logic          upper_valid;
  logic [16:0]   upper_value;
  logic [8:0]    upper_cell;
  logic          lower_valid;
  logic [16:0]   lower_value;
  logic [8:0]    lower_cell;

  logic [1:0]    list_load;
  logic [1:0]    list_clk;
  logic [16:0]   list_value [NUM_SEEDS];
  logic [8:0]    list_cell [NUM_SEEDS];
  logic [16:0]   list_value_next [NUM_SEEDS];
  logic [8:0]    list_cell_next [NUM_SEEDS];
  logic [NUM_SEEDS-1:0] upper_above;
  logic [NUM_SEEDS-1:0] lower_above;
  logic [NUM_SEEDS-1:0] upper_before;
  logic [NUM_SEEDS-1:0] lower_before;
  logic [NUM_SEEDS-1:0] lower_before_two;
  logic [16:0]   value_one_up [NUM_SEEDS];
  logic [16:0]   value_two_up [NUM_SEEDS];
  logic [8:0]    cell_one_up [NUM_SEEDS];
  logic [8:0]    cell_two_up [NUM_SEEDS];

  // Unit clock
  // The search runs from its start until its seeds are listed.
  logic unit_clock;
  logic unit_busy;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | start | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= start | feed_active | sum_valid | part_valid | cell_valid | last_compare | tail_active
                 | final_valid | candidate_valid | finish;
    end
  end

  // Fill writes, a cycle late
  // The fills' row registers reach many flag decoders, so the flags take
  // each write from a copy here, one cycle after the write. The search of a
  // copy starts several cycles after its fills' last write.
  logic [1:0] write_held_l0;
  logic [1:0] write_held_l1;
  logic [4:0] write_phi_l0 [2];
  logic [4:0] write_phi_l1 [2];
  logic       write_clk;

  vtx_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (rst | (|row_write_l0) | (|row_write_l1) | (|write_held_l0) | (|write_held_l1)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // hold each write with a copy of its row for each map copy
  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_held_l0 <= 2'b00;
      write_held_l1 <= 2'b00;
    end else begin
      write_held_l0 <= row_write_l0;
      write_held_l1 <= row_write_l1;
    end
    for (int copy = 0; copy < 2; copy++) begin
      write_phi_l0[copy] <= row_phi_l0;
      write_phi_l1[copy] <= row_phi_l1;
    end
  end

  // Row flags of both copies
  // A fill write sets the flag of its row, and the clear of the row's last
  // word resets it. Reset sets every flag, so the first search of each copy
  // after a reset reads and clears all its words. The gates stand on clk,
  // because the fills write while the unit clock is stopped. Only the gate
  // looks up whether the flag is set already, since setting a set flag
  // again changes nothing.
  for (genvar copy = 0; copy < 2; copy++) begin : g_rows
    logic row_set_l0;
    logic row_set_l1;
    logic row_clear;
    logic row_clk;
    logic [31:0] flags;

    assign row_set_l0 = write_held_l0[copy] && !row_used[copy][write_phi_l0[copy]];
    assign row_set_l1 = write_held_l1[copy] && !row_used[copy][write_phi_l1[copy]];
    assign row_clear = wr_en && sel == 1'(copy) && wr_addr[1:0] == 2'd3;

    vtx_clock_gate u_gate_rows (
      .clk         (clk),
      .enable      (rst | row_set_l0 | row_set_l1 | row_clear),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        flags <= '1;
      end else begin
        for (int row = 0; row < 32; row++) begin
          if ((write_held_l0[copy] && write_phi_l0[copy] == 5'(row))
              || (write_held_l1[copy] && write_phi_l1[copy] == 5'(row))) begin
            flags[row] <= 1'b1;
          end else if (row_clear && wr_addr[6:2] == 5'(row)) begin
            flags[row] <= 1'b0;
          end
        end
      end
    end

    assign row_used[copy] = flags;
  end


  // Step through the 128 words in scan order
  // Only the words of rows with their flag set are read and cleared. The
  // search takes the same number of cycles for every event.
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_word <= 7'd0;
    end else if (start) begin
      feed_active <= 1'b1;
      feed_word <= 7'd0;
    end else if (feed_active || sum_valid || part_valid) begin
      feed_active <= feed_active && feed_word != 7'd127;
      feed_word <= feed_word + 7'd1;
    end
  end

  // Look up each row's flag one word ahead, the next row from a register.
  // Both copies are looked up, and the start and the copy select pick the
  // result last.
  assign next_row = start ? 5'd0 : row_ahead;
  assign next_used = start ? (sel ? row_used[1][0] : row_used[0][0])
                           : (sel ? row_used[1][row_ahead] : row_used[0][row_ahead]);

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      feed_read <= 1'b0;
      row_ahead <= 5'd1;
    end else if (start || (feed_active && feed_word[1:0] == 2'd3)) begin
      feed_read <= next_used;
      row_ahead <= next_row + 5'd1;
    end
  end

  assign rd_en = feed_active && feed_read;
  assign rd_addr = feed_word;

  // Clear each word in the cycle after its read
  // The count runs on for two words after the feed, so the clear and the
  // cell stage take their words from it instead of from copies.
  assign wr_addr = feed_word - 7'd1;
  assign cell_word = feed_word - 7'd3;

  // Stage valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      wr_en <= 1'b0;
      sum_valid <= 1'b0;
      part_valid <= 1'b0;
      cell_valid <= 1'b0;
      last_compare <= 1'b0;
      final_valid <= 1'b0;
      candidate_valid <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= rd_en;
      sum_valid <= feed_active;
      part_valid <= sum_valid;
      cell_valid <= part_valid;
      last_compare <= cell_valid && cell_word == 7'd127;
      final_valid <= final_load;
      candidate_valid <= final_valid;
      finish <= tail_end;
      done <= finish;
    end
  end

  // Add the two lanes
  // The cells are added in bytes behind the memory read and joined a cycle
  // later. A word that is zero in both lanes, read over a zero word, leaves
  // the registers alone, which spares most of a sparse map's clocks. A
  // skipped word is taken as zero, since the memories hold their last read
  // word, so it loads zero into every register that it passes, the line
  // buffers and the kept row 0 included.
  logic [63:0] read_l0;
  logic [63:0] read_l1;
  logic read_zero;
  logic part_zero;
  logic cell_zero;
  logic part_clk;
  logic cell_value_clk;

  assign read_l0 = {64{wr_en}} & rd_data_l0;
  assign read_l1 = {64{wr_en}} & rd_data_l1;
  assign read_zero = (read_l0 | read_l1) == 64'd0;

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      part_zero <= 1'b0;
      cell_zero <= 1'b0;
    end else begin
      if (sum_valid) begin
        part_zero <= read_zero;
      end
      if (part_valid) begin
        cell_zero <= part_zero;
      end
    end
  end

  vtx_clock_gate u_gate_part (
    .clk         (unit_clock),
    .enable      (sum_valid & ~(read_zero & part_zero)),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int place = 0; place < 4; place++) begin
      part_low[place] <= {1'b0, read_l0[16*place +: 8]} + {1'b0, read_l1[16*place +: 8]};
      part_high[place] <= {1'b0, read_l0[16*place+8 +: 8]} + {1'b0, read_l1[16*place+8 +: 8]};
    end
  end

  vtx_clock_gate u_gate_cell_value (
    .clk         (unit_clock),
    .enable      (part_valid & ~(part_zero & cell_zero)),
    .test_enable (scan_en),
    .gated_clk   (cell_value_clk)
  );

  // join the bytes of each cell
  always_ff @(posedge cell_value_clk) begin
    for (int place = 0; place < 4; place++) begin
      cell_value[place] <= {part_high[place] + {8'd0, part_low[place][8]}, part_low[place][7:0]};
    end
  end

  assign cell_row = cell_word[6:2];
  assign cell_quad = cell_word[1:0];

  // Move the kept row 0 under the new word only in row 31, which alone
  // compares with it, so that the wide selects hold for the other rows
  assign wrap_quad = cell_row == 5'd31 ? cell_quad : 2'd0;

  // Gather the earlier neighbours: the cell to the left, the row above and, in
  // row 31, the kept row 0
  always_comb begin
    left_value[0] = window_value[0][3];
    for (int place = 1; place < 4; place++) begin
      left_value[place] = cell_value[place-1];
    end
    left_exists = {3'b111, cell_quad != 2'd0};

    above_value[0] = window_value[4][3];
    for (int place = 0; place < 4; place++) begin
      above_value[place+1] = window_value[3][place];
    end
    above_value[5] = window_value[2][0];
    above_exists = {cell_quad != 2'd3, 4'b1111, cell_quad != 2'd0} & {6{cell_row != 5'd0}};

    wrap_row[0] = '0;
    wrap_row[17] = '0;
    for (int word = 0; word < 4; word++) begin
      for (int place = 0; place < 4; place++) begin
        wrap_row[4*word+place+1] = saved_value[word][place];
      end
    end
    for (int position = 0; position < 6; position++) begin
      wrap_value[position] = wrap_row[4*wrap_quad+position];
    end
    wrap_exists = {cell_quad != 2'd3, 4'b1111, cell_quad != 2'd0} & {6{cell_row == 5'd31}};
  end

  // Compare each new cell with its earlier neighbours. A cell stays a candidate while
  // it is at least every later neighbour and above every earlier one.
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      left_at_least[place] = at_least(left_value[place], cell_value[place]);
      for (int offset = 0; offset < 3; offset++) begin
        above_at_least[place][offset] = at_least(above_value[place+offset], cell_value[place]);
        wrap_at_least[place][offset] = at_least(wrap_value[place+offset], cell_value[place]);
      end
    end

    for (int place = 0; place < 4; place++) begin
      new_seed[place] = cell_value[place] != 17'd0 && !(left_exists[place] && left_at_least[place]);
      for (int offset = 0; offset < 3; offset++) begin
        new_seed[place] = new_seed[place]
                        && !(above_exists[place+offset] && above_at_least[place][offset])
                        && !(wrap_exists[place+offset] && wrap_at_least[place][offset]);
      end
    end

    for (int place = 0; place < 3; place++) begin
      new_seed[place] = new_seed[place] && left_at_least[place+1];
    end

    above_keep = ~above_exists;
    wrap_keep = ~wrap_exists;
    for (int position = 0; position < 6; position++) begin
      logic above_all;
      logic wrap_all;
      above_all = 1'b1;
      wrap_all = 1'b1;
      for (int place = 0; place < 4; place++) begin
        if (position - place >= 0 && position - place < 3) begin
          above_all = above_all && above_at_least[place][position-place];
          wrap_all = wrap_all && wrap_at_least[place][position-place];
        end
      end
      above_keep[position] = above_keep[position] || above_all;
      wrap_keep[position] = wrap_keep[position] || wrap_all;
    end
  end

  // Update the earlier cells and shift the window by one word. The window holds
  // the last five words, each cell with its candidate bit.
  always_comb begin
    window_seed_next[0] = new_seed;
    window_seed_next[1] = window_seed[0];
    window_seed_next[1][3] = window_seed[0][3] && !(cell_quad != 2'd0 && !left_at_least[0]);
    window_seed_next[2] = window_seed[1];
    window_seed_next[3] = window_seed[2];
    window_seed_next[3][0] = window_seed[2][0] && above_keep[5];
    window_seed_next[4] = window_seed[3] & above_keep[4:1];
    leaving_seed = window_seed[4];
    leaving_seed[3] = window_seed[4][3] && above_keep[0];
  end

  // Each word of the window keeps a flag that it is zero, and shifts its
  // values only when it or the word before it is not. A zero word holds no
  // candidate, so the flags and candidates stand still while the window and
  // the new word are all zero.
  logic [4:0] window_zero;
  logic [4:0] window_zero_in;
  logic [4:0] window_value_clk;

  assign window_zero_in = {window_zero[3:0], cell_zero};

  vtx_clock_gate u_gate_window (
    .clk         (unit_clock),
    .enable      (rst | (cell_valid & ~(cell_zero & (&window_zero)))),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_zero <= '0;
    end else begin
      window_zero <= window_zero_in;
    end
    window_seed <= window_seed_next;
  end

  for (genvar word = 0; word < 5; word++) begin : g_window
    logic [16:0] word_in [4];
    logic [16:0] word_value [4];

    if (word == 0) begin : g_first
      assign word_in = cell_value;
    end else begin : g_next
      assign word_in = window_value[word-1];
    end

    vtx_clock_gate u_gate_value (
      .clk         (unit_clock),
      .enable      (cell_valid & ~(window_zero_in[word] & window_zero[word])),
      .test_enable (scan_en),
      .gated_clk   (window_value_clk[word])
    );

    always_ff @(posedge window_value_clk[word]) begin
      word_value <= word_in;
    end

    assign window_value[word] = word_value;
  end

  // Widen the wrap results to a power of two, so every index is in range
  assign wrap_keep_wide = {2'b11, wrap_keep};

  // Keep row 0 once row 1 has passed it, and complete it against row 31
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      saved_seed_next[word] = saved_seed[word];
      for (int place = 0; place < 4; place++) begin
        int position;
        position = 4 * word + place + 1 - 4 * int'(cell_quad);
        if (position >= 0 && position < 6) begin
          saved_seed_next[word][place] = saved_seed[word][place] && wrap_keep_wide[position[2:0]];
        end
      end
    end
  end

  assign saved_load = cell_valid && (cell_row == 5'd31 || (cell_word >= 7'd5 && cell_word <= 7'd8));

  vtx_clock_gate u_gate_saved (
    .clk         (unit_clock),
    .enable      (saved_load),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    if (cell_row == 5'd31) begin
      saved_seed <= saved_seed_next;
    end else begin
      // Word w of row 0 leaves the window as word w + 5 arrives
      saved_value[cell_quad - 2'd1] <= window_value[4];
      saved_seed[cell_quad - 2'd1] <= leaving_seed;
    end
  end

  // Hand the groups still held after the last word to the seed pick, one a cycle,
  // skipping those without a candidate
  always_comb begin
    for (int word = 0; word < 5; word++) begin
      tail_pending[word] = |window_seed[word];
    end
    for (int word = 0; word < 4; word++) begin
      tail_pending[word+5] = |saved_seed[word];
    end
    tail_pending = tail_pending & ~(tail_taken & {9{tail_active}});

    // Lowest pending group
    tail_pick = tail_pending & (~tail_pending + 9'd1);
  end

  assign tail_run = last_compare || tail_active;
  assign tail_end = tail_run && tail_pending == 9'd0;

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      tail_active <= 1'b0;
    end else begin
      tail_active <= tail_run && !tail_end;
    end
  end

  vtx_clock_gate u_gate_tail (
    .clk         (unit_clock),
    .enable      (tail_run),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_taken <= (tail_taken & {9{tail_active}}) | tail_pick;
  end

  // Take each group once all its neighbours are compared
  always_comb begin
    group_value = window_value[4];
    group_seed = leaving_seed;
    group_word = cell_word - 7'd5;
    if (tail_run) begin
      group_value = '{default: '0};
      group_seed = 4'd0;
      group_word = 7'd0;
      for (int word = 0; word < 5; word++) begin
        if (tail_pick[word]) begin
          group_value = window_value[word];
          group_seed = window_seed[word];
          group_word = 7'd127 - 7'(word);
        end
      end
      for (int word = 0; word < 4; word++) begin
        if (tail_pick[word+5]) begin
          group_value = saved_value[word];
          group_seed = saved_seed[word];
          group_word = 7'(word);
        end
      end
    end
  end

  // Pass on only the groups that still hold a candidate
  assign final_load = (cell_valid && cell_word >= 7'd9 && window_seed[4] != 4'd0) || (tail_run && !tail_end);

  vtx_clock_gate u_gate_final (
    .clk         (unit_clock),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_value <= group_value;
    final_seed <= group_seed;
    final_word <= group_word;
  end

  // Pick the seeds of the group, at most two since neighbours cannot both
  // be seeds. The pairs are places 0 and 2, 0 and 3, or 1 and 3, and each
  // pair's order is compared apart from the pick.
  always_comb begin
    if (final_seed[0]) begin
      first_place = 2'd0;
    end else if (final_seed[1]) begin
      first_place = 2'd1;
    end else if (final_seed[2]) begin
      first_place = 2'd2;
    end else begin
      first_place = 2'd3;
    end
    second_place = (final_seed[0] && final_seed[2]) ? 2'd2 : 2'd3;
    second_valid = (final_seed[0] && (final_seed[2] || final_seed[3])) || (final_seed[1] && final_seed[3]);
    if (final_seed[0] && final_seed[2]) begin
      second_first = !at_least(final_value[0], final_value[2]);
    end else if (final_seed[0]) begin
      second_first = !at_least(final_value[0], final_value[3]);
    end else begin
      second_first = !at_least(final_value[1], final_value[3]);
    end
  end

  vtx_clock_gate u_gate_candidate (
    .clk         (unit_clock),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    upper_valid <= |final_seed;
    lower_valid <= second_valid;
    if (second_valid && second_first) begin
      upper_value <= final_value[second_place];
      upper_cell <= {final_word, second_place};
      lower_value <= final_value[first_place];
      lower_cell <= {final_word, first_place};
    end else begin
      upper_value <= final_value[first_place];
      upper_cell <= {final_word, first_place};
      lower_value <= final_value[second_place];
      lower_cell <= {final_word, second_place};
    end
  end

  // Insert both candidates into the sorted list. Row 0 is handed over last, so a
  // tie is settled by the cell number rather than by arrival.
  always_comb begin
    for (int slot = 0; slot < NUM_SEEDS; slot++) begin
      upper_above[slot] = upper_valid && ranks_above(upper_value, upper_cell, list_value[slot], list_cell[slot]);
      lower_above[slot] = lower_valid && ranks_above(lower_value, lower_cell, list_value[slot], list_cell[slot]);
    end
    upper_before = upper_above << 1;
    lower_before = lower_above << 1;
    lower_before_two = lower_above << 2;

    value_one_up[0] = '0;
    cell_one_up[0] = '0;
    value_two_up[0] = '0;
    cell_two_up[0] = '0;
    value_two_up[1] = '0;
    cell_two_up[1] = '0;
    for (int slot = 1; slot < NUM_SEEDS; slot++) begin
      value_one_up[slot] = list_value[slot-1];
      cell_one_up[slot] = list_cell[slot-1];
    end
    for (int slot = 2; slot < NUM_SEEDS; slot++) begin
      value_two_up[slot] = list_value[slot-2];
      cell_two_up[slot] = list_cell[slot-2];
    end

    for (int slot = 0; slot < NUM_SEEDS; slot++) begin
      if (!upper_above[slot]) begin
        list_value_next[slot] = list_value[slot];
        list_cell_next[slot] = list_cell[slot];
      end else if (!upper_before[slot]) begin
        list_value_next[slot] = upper_value;
        list_cell_next[slot] = upper_cell;
      end else if (!lower_before[slot]) begin
        list_value_next[slot] = value_one_up[slot];
        list_cell_next[slot] = cell_one_up[slot];
      end else if (!lower_before_two[slot]) begin
        list_value_next[slot] = lower_value;
        list_cell_next[slot] = lower_cell;
      end else begin
        list_value_next[slot] = value_two_up[slot];
        list_cell_next[slot] = cell_two_up[slot];
      end
    end
  end

  // Clock each half of the list only when the upper candidate enters it.
  // The list is sorted, so a candidate that is not above a half's last slot
  // changes nothing in that half.
  assign list_load[0] = rst || start || (candidate_valid && upper_above[NUM_SEEDS/2-1]);
  assign list_load[1] = rst || start || (candidate_valid && upper_above[NUM_SEEDS-1]);

  for (genvar half = 0; half < 2; half++) begin : g_list
    localparam int FIRST = NUM_SEEDS / 2 * half;

    logic [16:0] half_value [NUM_SEEDS/2];
    logic [8:0]  half_cell [NUM_SEEDS/2];

    vtx_clock_gate u_gate_list (
      .clk         (unit_clock),
      .enable      (list_load[half]),
      .test_enable (scan_en),
      .gated_clk   (list_clk[half])
    );

    always_ff @(posedge list_clk[half]) begin
      for (int slot = 0; slot < NUM_SEEDS / 2; slot++) begin
        if (rst || start) begin
          half_value[slot] <= '0;
          half_cell[slot] <= '0;
        end else begin
          half_value[slot] <= list_value_next[FIRST+slot];
          half_cell[slot] <= list_cell_next[FIRST+slot];
        end
      end
    end

    for (genvar slot = 0; slot < NUM_SEEDS / 2; slot++) begin : g_slot
      assign list_value[FIRST+slot] = half_value[slot];
      assign list_cell[FIRST+slot] = half_cell[slot];
    end
  end

  // Format the seeds, with the pT clamped to 16 bits
  always_comb begin
    seed_sat = 1'b0;
    for (int slot = 0; slot < NUM_SEEDS; slot++) begin
      seeds[25*slot +: 5] = list_cell[slot][8:4];
      seeds[25*slot+5 +: 4] = list_cell[slot][3:0];
      seeds[25*slot+9 +: 16] = list_value[slot][16] ? 16'hffff : list_value[slot][15:0];
      seed_sat = seed_sat || list_value[slot][16];
    end
  end

  // Compares in six-bit parts
  // Each part is compared alone and the results are joined, so no compare
  // runs along the whole word.
  function automatic logic [1:0] compare_parts(input logic [29:0] first, input logic [29:0] second);
    logic [4:0] greater;
    logic [4:0] equal;

    for (int part = 0; part < 5; part++) begin
      greater[part] = first[6*part +: 6] > second[6*part +: 6];
      equal[part] = first[6*part +: 6] == second[6*part +: 6];
    end
    return {greater[4] | (equal[4] & (greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1]
            | (equal[1] & greater[0]))))))),
            &equal};
  endfunction

  // cell value at least another
  function automatic logic at_least(input logic [16:0] first, input logic [16:0] second);
    logic [1:0] order;
    order = compare_parts(30'(first), 30'(second));
    return order != 2'b00;
  endfunction

  // seed ranks above a listed one: a higher value, or an equal value and a lower cell
  function automatic logic ranks_above(input logic [16:0] value, input logic [8:0] number,
                                       input logic [16:0] listed_value, input logic [8:0] listed_number);
    logic [1:0] order;
    order = compare_parts({4'd0, value, ~number}, {4'd0, listed_value, ~listed_number});
    return order == 2'b10;
  endfunction

endmodule
