// Histogram peak scan

module vtx_peak_scan #(
  parameter int NUM_VERTICES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_en_l0,
  output logic        rd_en_l1,
  output logic [5:0]  rd_addr,
  output logic        wr_en,
  output logic [5:0]  wr_addr,
  input  logic [63:0] rd_data_l0,
  input  logic [63:0] rd_data_l1,
  output logic        done,
  output logic [2:0]  vtx_count,
  output logic [31:0] vtx_bins
);

  // Window sum over bin sum
  localparam int KEY_WIDTH = 36;

  logic                 feed_active;
  logic [6:0]           feed_group;

  logic                 sum_valid;
  logic [6:0]           sum_group;
  logic                 word_present;

  logic                 hist_valid;
  logic                 hist_clk;
  logic                 previous_clk;
  logic [6:0]           hist_group;
  logic [8:0]           hist_low [4];
  logic [8:0]           hist_high [4];
  logic [8:0]           previous_low [2];
  logic [8:0]           previous_high [2];
  logic                 hist_zero;
  logic                 previous_zero;
  logic                 previous_cleared;

  logic                 window_valid;
  logic                 window_clk;
  logic                 bin_previous_clk;
  logic [6:0]           window_group;
  logic [8:0]           low_row [6];
  logic [8:0]           high_row [6];
  logic [16:0]          bin_current [4];
  logic [16:0]          bin_previous;
  logic [10:0]          window_low [4];
  logic [10:0]          window_high [4];
  logic                 window_zero;
  logic                 bin_previous_zero;
  logic                 bin_previous_cleared;

  logic                 key_valid;
  logic                 key_clk;
  logic                 key_previous_clk;
  logic                 flag_clk;
  logic [6:0]           key_group;
  logic                 key_zero;
  logic                 key_previous_zero;
  logic                 key_previous_cleared;
  logic [KEY_WIDTH-1:0] key_current [4];
  logic [KEY_WIDTH-1:0] key_previous [2];
  logic [KEY_WIDTH-1:0] key_next [4];
  logic [KEY_WIDTH-1:0] key_before [2];
  logic [16:0]          bin_row [7];
  logic [10:0]          part_high [6];
  logic [10:0]          part_low [6];
  logic [3:0]           next_flag;
  logic [3:0]           after_flag;
  logic [3:0]           next_flag_new;
  logic [3:0]           after_flag_new;
  logic [1:0]           next_previous;
  logic [1:0]           after_previous;

  logic [KEY_WIDTH-1:0] key_tested [4];
  logic [5:0]           at_least_next;
  logic [5:0]           at_least_after;
  logic                 later_first;
  logic [3:0]           peak;
  logic [1:0]           upper_place;
  logic [1:0]           lower_place;
  logic [7:0]           first_bin;

  logic                 candidate_valid;
  logic                 candidate_clk;
  logic                 candidate_key_clk;
  logic                 candidate_last;
  logic                 upper_valid;
  logic [KEY_WIDTH-1:0] upper_key;
  logic [7:0]           upper_bin;
  logic                 lower_valid;
  logic [KEY_WIDTH-1:0] lower_key;
  logic [7:0]           lower_bin;

  logic                 list_load;
  logic                 list_clk;
  logic [KEY_WIDTH-1:0] list_key [NUM_VERTICES];
  logic [7:0]           list_bin [NUM_VERTICES];
  logic [KEY_WIDTH-1:0] list_key_next [NUM_VERTICES];
  logic [7:0]           list_bin_next [NUM_VERTICES];
  logic [NUM_VERTICES-1:0] upper_above;
  logic [NUM_VERTICES-1:0] lower_above;
  logic [NUM_VERTICES-1:0] upper_before;
  logic [NUM_VERTICES-1:0] lower_before;
  logic [NUM_VERTICES-1:0] lower_before_two;
  logic [KEY_WIDTH-1:0] key_one_up [NUM_VERTICES];
  logic [KEY_WIDTH-1:0] key_two_up [NUM_VERTICES];
  logic [7:0]           bin_one_up [NUM_VERTICES];
  logic [7:0]           bin_two_up [NUM_VERTICES];
  logic [3:0]           count_sum;

  // Unit clock
  // The scan runs from its start until its last candidate is listed.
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
      unit_busy <= start | feed_active | sum_valid | hist_valid | window_valid | key_valid | candidate_valid;
    end
  end

  // Step through the 64 words and a flush group
  // The read address has a register of its own, because the fills decode
  // it and the group count reaches the whole pipeline.
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_group <= 7'd0;
      rd_addr <= 6'd0;
    end else if (start) begin
      feed_active <= 1'b1;
      feed_group <= 7'd0;
      rd_addr <= 6'd0;
    end else if (feed_active) begin
      feed_active <= !feed_group[6];
      feed_group <= feed_group + 7'd1;
      rd_addr <= feed_group[5:0] + 6'd1;
    end
  end

  // Read enables, one for each fill
  // Each fill gates its clocks with its own copy, so that no enable net
  // reaches two units.
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      rd_en_l0 <= 1'b0;
      rd_en_l1 <= 1'b0;
    end else begin
      rd_en_l0 <= start || (rd_en_l0 && rd_addr != 6'd63);
      rd_en_l1 <= start || (rd_en_l1 && rd_addr != 6'd63);
    end
  end

  // Follow the group down the pipeline
  always_ff @(posedge unit_clock) begin
    sum_group <= feed_group;
    hist_group <= sum_group;
    window_group <= hist_group;
    key_group <= window_group;
  end

  // Clear each word in the cycle after its read
  assign wr_addr = sum_group[5:0];

  // Stage valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      wr_en <= 1'b0;
      sum_valid <= 1'b0;
      hist_valid <= 1'b0;
      window_valid <= 1'b0;
      key_valid <= 1'b0;
      candidate_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= rd_en_l0;
      sum_valid <= feed_active;
      hist_valid <= sum_valid;
      window_valid <= hist_valid;
      key_valid <= window_valid;
      candidate_valid <= key_valid;
      done <= candidate_valid && candidate_last;
    end
  end

  // Zero flags of the window registers
  // A flag is 1 only while its registers hold zero, and a register group
  // whose flag is 1 takes no clock for a zero value. The flags follow their
  // registers' loads, and reset clears them.
  assign word_present = (|rd_data_l0) | (|rd_data_l1);
  assign previous_cleared = sum_group == 7'd0 || hist_zero;
  assign bin_previous_cleared = hist_group == 7'd0 || window_zero;
  assign key_previous_cleared = window_group == 7'd0 || key_zero;

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      hist_zero <= 1'b0;
      previous_zero <= 1'b0;
      window_zero <= 1'b0;
      bin_previous_zero <= 1'b0;
      key_zero <= 1'b0;
      key_previous_zero <= 1'b0;
    end else begin
      if (sum_valid) begin
        hist_zero <= !word_present;
        previous_zero <= previous_cleared;
      end
      if (hist_valid) begin
        window_zero <= hist_zero && previous_zero;
        bin_previous_zero <= bin_previous_cleared;
      end
      if (window_valid) begin
        key_zero <= window_zero;
        key_previous_zero <= key_previous_cleared;
      end
    end
  end

  // Add the two lanes in bytes
  // The fills return zero for a word that they did not read, the flush
  // group's included. Each bin sum is kept as a lower and an upper byte sum,
  // so no carry runs through 16 bits behind the memory read.
  vtx_clock_gate u_gate_hist (
    .clk         (unit_clock),
    .enable      (sum_valid & (word_present | ~hist_zero)),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    for (int bin = 0; bin < 4; bin++) begin
      hist_low[bin] <= {1'b0, rd_data_l0[16*bin +: 8]} + {1'b0, rd_data_l1[16*bin +: 8]};
      hist_high[bin] <= {1'b0, rd_data_l0[16*bin+8 +: 8]} + {1'b0, rd_data_l1[16*bin+8 +: 8]};
    end
  end

  // Keep the last two bins of the group before
  vtx_clock_gate u_gate_previous (
    .clk         (unit_clock),
    .enable      (sum_valid & ~(previous_zero & previous_cleared)),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (sum_group == 7'd0) begin
      previous_low <= '{default: '0};
      previous_high <= '{default: '0};
    end else begin
      previous_low[0] <= hist_low[2];
      previous_low[1] <= hist_low[3];
      previous_high[0] <= hist_high[2];
      previous_high[1] <= hist_high[3];
    end
  end

  // Bin and window sums of group g
  // The bin sums of bins 4g to 4g+3 are joined from their bytes, and the
  // window sums of bins 4g-1 to 4g+2 are formed as a sum of lower bytes and
  // a sum of upper bytes. Bins -2 and 256 to 259 are zero sums.
  always_comb begin
    low_row[0] = previous_low[0];
    low_row[1] = previous_low[1];
    high_row[0] = previous_high[0];
    high_row[1] = previous_high[1];
    for (int bin = 0; bin < 4; bin++) begin
      low_row[bin+2] = hist_low[bin];
      high_row[bin+2] = hist_high[bin];
    end
  end

  vtx_clock_gate u_gate_window (
    .clk         (unit_clock),
    .enable      (hist_valid & ~(window_zero & hist_zero & previous_zero)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int bin = 0; bin < 4; bin++) begin
      bin_current[bin] <= {hist_high[bin] + {8'd0, hist_low[bin][8]}, hist_low[bin][7:0]};
      window_low[bin] <= {2'd0, low_row[bin]} + {2'd0, low_row[bin+1]} + {2'd0, low_row[bin+2]};
      window_high[bin] <= {2'd0, high_row[bin]} + {2'd0, high_row[bin+1]} + {2'd0, high_row[bin+2]};
    end
  end

  // Keep the last bin sum of the group before
  vtx_clock_gate u_gate_bin_previous (
    .clk         (unit_clock),
    .enable      (hist_valid & ~(bin_previous_zero & bin_previous_cleared)),
    .test_enable (scan_en),
    .gated_clk   (bin_previous_clk)
  );

  always_ff @(posedge bin_previous_clk) begin
    if (hist_group == 7'd0) begin
      bin_previous <= '0;
    end else begin
      bin_previous <= bin_current[3];
    end
  end

  // Keys and order flags of group g
  // The keys of bins 4g-1 to 4g+2 join their window sums. The flags order
  // the keys of bins 4g-3 to 4g+2 without the joined window sums: two
  // neighbours' window sums differ by the difference of two bin sums, and
  // keys two apart are ordered from the differences of their byte sums.
  // The keys of bins 4g-3 and 4g-2 are the group before's. The start clears
  // the keys, so group 0 finds zero there, also after a reset.
  always_comb begin
    key_before[0] = key_current[2];
    key_before[1] = key_current[3];
    bin_row[0] = key_before[0][16:0];
    bin_row[1] = key_before[1][16:0];
    bin_row[2] = bin_previous;
    for (int bin = 0; bin < 4; bin++) begin
      bin_row[bin+3] = bin_current[bin];
    end
    for (int bin = 0; bin < 2; bin++) begin
      part_high[bin] = key_before[bin][KEY_WIDTH-1 -: 11];
      part_low[bin] = {3'd0, key_before[bin][24:17]};
    end
    for (int bin = 0; bin < 4; bin++) begin
      part_high[bin+2] = window_high[bin];
      part_low[bin+2] = window_low[bin];
    end

    for (int bin = 0; bin < 4; bin++) begin
      key_next[bin] = {window_high[bin] + {8'd0, window_low[bin][10:8]}, window_low[bin][7:0], bin_row[bin+2]};
    end

    // bins 4g-2+k against 4g-1+k, by bins 4g-3+k against 4g+k
    for (int place = 0; place < 4; place++) begin
      next_flag_new[place] = wider(KEY_WIDTH'(bin_row[place]), KEY_WIDTH'(bin_row[place+3]))
                          | (same(KEY_WIDTH'(bin_row[place]), KEY_WIDTH'(bin_row[place+3])) & at_least(KEY_WIDTH'(bin_row[place+1]), KEY_WIDTH'(bin_row[place+2])));
    end

    // bins 4g-3+k against 4g-1+k
    for (int place = 0; place < 4; place++) begin
      logic [1:0] order;
      order = window_order(part_high[place], part_low[place], part_high[place+2], part_low[place+2]);
      after_flag_new[place] = order[1] | (order[0] & at_least(KEY_WIDTH'(bin_row[place]), KEY_WIDTH'(bin_row[place+2])));
    end
  end

  vtx_clock_gate u_gate_key (
    .clk         (unit_clock),
    .enable      (start | (window_valid & ~(key_zero & window_zero))),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (start) begin
      key_current <= '{default: '0};
    end else begin
      key_current <= key_next;
    end
  end

  // Keep the keys of bins 4g-3 and 4g-2 for the peak test
  vtx_clock_gate u_gate_key_previous (
    .clk         (unit_clock),
    .enable      (window_valid & ~(key_previous_zero & key_previous_cleared)),
    .test_enable (scan_en),
    .gated_clk   (key_previous_clk)
  );

  always_ff @(posedge key_previous_clk) begin
    if (window_group == 7'd0) begin
      key_previous <= '{default: '0};
    end else begin
      key_previous[0] <= key_current[2];
      key_previous[1] <= key_current[3];
    end
  end

  vtx_clock_gate u_gate_flag (
    .clk         (unit_clock),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  // register the order flags with the two of the group before
  always_ff @(posedge flag_clk) begin
    next_flag <= next_flag_new;
    after_flag <= after_flag_new;
    next_previous <= next_flag[3:2];
    after_previous <= after_flag[3:2];
  end

  // Test bins 4g-3 to 4g
  always_comb begin
    key_tested[0] = key_previous[0];
    key_tested[1] = key_previous[1];
    key_tested[2] = key_current[0];
    key_tested[3] = key_current[1];
    at_least_next = {next_flag, next_previous};
    at_least_after = {after_flag, after_previous};
    for (int place = 0; place < 4; place++) begin
      peak[place] = key_tested[place][KEY_WIDTH-1 -: 19] != 19'd0
                 && !at_least_next[place]
                 && !at_least_after[place]
                 && at_least_next[place+1]
                 && at_least_after[place+2];
    end
  end

  // Order the candidates. Only the first and last bin of a group can both be
  // peaks, and of equal keys the lower bin goes first.
  assign later_first = !(at_least(key_tested[0], key_tested[3]));

  always_comb begin
    if (peak[3] && (!peak[0] || later_first)) begin
      upper_place = 2'd3;
    end else if (peak[0]) begin
      upper_place = 2'd0;
    end else if (peak[1]) begin
      upper_place = 2'd1;
    end else begin
      upper_place = 2'd2;
    end
    lower_place = later_first ? 2'd0 : 2'd3;
  end

  assign first_bin = {key_group[5:0], 2'b00} - 8'd3;

  vtx_clock_gate u_gate_candidate (
    .clk         (unit_clock),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_last <= key_group[6];
    upper_valid <= |peak;
    lower_valid <= peak[0] && peak[3];
  end

  // Load the candidates only over a window that holds a count
  vtx_clock_gate u_gate_candidate_key (
    .clk         (unit_clock),
    .enable      (key_valid & ~(key_zero & key_previous_zero)),
    .test_enable (scan_en),
    .gated_clk   (candidate_key_clk)
  );

  always_ff @(posedge candidate_key_clk) begin
    upper_key <= key_tested[upper_place];
    upper_bin <= first_bin + 8'(upper_place);
    lower_key <= key_tested[lower_place];
    lower_bin <= first_bin + 8'(lower_place);
  end

  // Insert both candidates behind equal keys
  always_comb begin
    for (int slot = 0; slot < NUM_VERTICES; slot++) begin
      upper_above[slot] = upper_valid && wider(upper_key, list_key[slot]);
      lower_above[slot] = lower_valid && wider(lower_key, list_key[slot]);
    end
    upper_before = upper_above << 1;
    lower_before = lower_above << 1;
    lower_before_two = lower_above << 2;

    key_one_up[0] = '0;
    bin_one_up[0] = '0;
    key_two_up[0] = '0;
    bin_two_up[0] = '0;
    key_two_up[1] = '0;
    bin_two_up[1] = '0;
    for (int slot = 1; slot < NUM_VERTICES; slot++) begin
      key_one_up[slot] = list_key[slot-1];
      bin_one_up[slot] = list_bin[slot-1];
    end
    for (int slot = 2; slot < NUM_VERTICES; slot++) begin
      key_two_up[slot] = list_key[slot-2];
      bin_two_up[slot] = list_bin[slot-2];
    end

    for (int slot = 0; slot < NUM_VERTICES; slot++) begin
      if (!upper_above[slot]) begin
        list_key_next[slot] = list_key[slot];
        list_bin_next[slot] = list_bin[slot];
      end else if (!upper_before[slot]) begin
        list_key_next[slot] = upper_key;
        list_bin_next[slot] = upper_bin;
      end else if (!lower_before[slot]) begin
        list_key_next[slot] = key_one_up[slot];
        list_bin_next[slot] = bin_one_up[slot];
      end else if (!lower_before_two[slot]) begin
        list_key_next[slot] = lower_key;
        list_bin_next[slot] = lower_bin;
      end else begin
        list_key_next[slot] = key_two_up[slot];
        list_bin_next[slot] = bin_two_up[slot];
      end
    end
  end

  // Count the peaks up to NUM_VERTICES
  assign count_sum = {1'b0, vtx_count} + {3'd0, upper_valid} + {3'd0, lower_valid};

  assign list_load = rst || start || (candidate_valid && upper_valid);

  vtx_clock_gate u_gate_list (
    .clk         (unit_clock),
    .enable      (list_load),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst || start) begin
      list_key <= '{default: '0};
      list_bin <= '{default: '0};
      vtx_count <= 3'd0;
    end else begin
      list_key <= list_key_next;
      list_bin <= list_bin_next;
      vtx_count <= count_sum > 4'(NUM_VERTICES) ? 3'(NUM_VERTICES) : count_sum[2:0];
    end
  end

  // Kept bins, zero in unused slots
  always_comb begin
    vtx_bins = '0;
    for (int slot = 0; slot < NUM_VERTICES; slot++) begin
      vtx_bins[8*slot +: 8] = list_bin[slot];
    end
  end

  // Compares in six-bit parts
  // Each part is compared alone and the results are joined in a tree, so
  // no compare runs along the whole word.
  function automatic logic [1:0] compare_parts(input logic [KEY_WIDTH-1:0] first, input logic [KEY_WIDTH-1:0] second);
    logic [5:0] greater;
    logic [5:0] equal;
    logic [2:0] pair_greater;
    logic [2:0] pair_equal;

    for (int part = 0; part < 6; part++) begin
      greater[part] = first[6*part +: 6] > second[6*part +: 6];
      equal[part] = first[6*part +: 6] == second[6*part +: 6];
    end
    for (int pair = 0; pair < 3; pair++) begin
      pair_greater[pair] = greater[2*pair+1] | (equal[2*pair+1] & greater[2*pair]);
      pair_equal[pair] = equal[2*pair+1] & equal[2*pair];
    end
    return {pair_greater[2] | (pair_equal[2] & (pair_greater[1] | (pair_equal[1] & pair_greater[0]))),
            pair_equal[2] & pair_equal[1] & pair_equal[0]};
  endfunction

  function automatic logic wider(input logic [KEY_WIDTH-1:0] first, input logic [KEY_WIDTH-1:0] second);
    logic [1:0] order;
    order = compare_parts(first, second);
    return order == 2'b10;
  endfunction

  function automatic logic same(input logic [KEY_WIDTH-1:0] first, input logic [KEY_WIDTH-1:0] second);
    logic [1:0] order;
    order = compare_parts(first, second);
    return order == 2'b01;
  endfunction

  function automatic logic at_least(input logic [KEY_WIDTH-1:0] first, input logic [KEY_WIDTH-1:0] second);
    logic [1:0] order;
    order = compare_parts(first, second);
    return order != 2'b00;
  endfunction

  // Order of two window sums given as 256 upper plus lower, each part up to
  // 11 bits: {greater, equal}. With the upper difference d and the lower
  // difference 256 q + r (0 <= r < 256), the first sum exceeds the second
  // by 256 (d + q) + r. Where d lies outside -8 to 7 its sign decides, since
  // q lies in -6 to 5.
  function automatic logic [1:0] window_order(input logic [10:0] first_high, input logic [10:0] first_low,
                                               input logic [10:0] second_high, input logic [10:0] second_low);
    logic [11:0] high_difference;
    logic [11:0] low_difference;
    logic        narrow;
    logic [4:0]  step;
    logic        step_positive;
    logic        step_zero;
    logic        rest_zero;

    high_difference = {1'b0, first_high} - {1'b0, second_high};
    low_difference = {1'b0, first_low} - {1'b0, second_low};
    narrow = (high_difference[11:3] == 9'h000) | (high_difference[11:3] == 9'h1ff);
    step = {high_difference[3], high_difference[3:0]} + {low_difference[11], low_difference[11:8]};
    step_positive = narrow ? (!step[4] && step != 5'd0) : !high_difference[11];
    step_zero = narrow & (step == 5'd0);
    rest_zero = low_difference[7:0] == 8'd0;
    return {step_positive | (step_zero & !rest_zero), step_zero & rest_zero};
  endfunction

endmodule
