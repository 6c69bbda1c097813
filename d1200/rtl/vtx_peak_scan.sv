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
  logic [16:0]          hist_current [4];
  logic [16:0]          hist_previous [2];
  logic                 hist_zero;
  logic                 previous_zero;
  logic                 previous_cleared;

  logic                 key_valid;
  logic                 key_clk;
  logic                 key_previous_clk;
  logic [6:0]           key_group;
  logic                 key_zero;
  logic                 key_previous_zero;
  logic                 key_previous_cleared;
  logic [KEY_WIDTH-1:0] key_current [4];
  logic [KEY_WIDTH-1:0] key_previous [4];
  logic [KEY_WIDTH-1:0] key_next [4];

  logic [KEY_WIDTH-1:0] key_window [8];
  logic [5:1]           at_least_next;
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
      unit_busy <= start | feed_active | sum_valid | hist_valid | key_valid | candidate_valid;
    end
  end

  // Step through the 64 words and a flush group
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_group <= 7'd0;
    end else if (start) begin
      feed_active <= 1'b1;
      feed_group <= 7'd0;
    end else if (feed_active) begin
      feed_active <= !feed_group[6];
      feed_group <= feed_group + 7'd1;
    end
  end

  assign rd_addr = feed_group[5:0];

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
    key_group <= hist_group;
  end

  // Clear each word in the cycle after its read
  assign wr_addr = sum_group[5:0];

  // Stage valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      wr_en <= 1'b0;
      sum_valid <= 1'b0;
      hist_valid <= 1'b0;
      key_valid <= 1'b0;
      candidate_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= rd_en_l0;
      sum_valid <= feed_active;
      hist_valid <= sum_valid;
      key_valid <= hist_valid;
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
  assign key_previous_cleared = hist_group == 7'd0 || key_zero;

  always_ff @(posedge unit_clock) begin
    if (rst) begin
      hist_zero <= 1'b0;
      previous_zero <= 1'b0;
      key_zero <= 1'b0;
      key_previous_zero <= 1'b0;
    end else begin
      if (sum_valid) begin
        hist_zero <= !word_present;
        previous_zero <= previous_cleared;
      end
      if (hist_valid) begin
        key_zero <= hist_zero && previous_zero;
        key_previous_zero <= key_previous_cleared;
      end
    end
  end

  // Add the two lanes
  // The fills return zero for a word that they did not read, the flush
  // group's included.
  vtx_clock_gate u_gate_hist (
    .clk         (unit_clock),
    .enable      (sum_valid & (word_present | ~hist_zero)),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    for (int bin = 0; bin < 4; bin++) begin
      hist_current[bin] <= {1'b0, rd_data_l0[16*bin +: 16]} + {1'b0, rd_data_l1[16*bin +: 16]};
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
      hist_previous[0] <= 17'd0;
      hist_previous[1] <= 17'd0;
    end else begin
      hist_previous[0] <= hist_current[2];
      hist_previous[1] <= hist_current[3];
    end
  end

  // Form the keys of bins 4g-1 to 4g+2 of group g. Bins -1 and 256 to 258 are keyed
  // from the zero sums around them rather than forced to zero, which can neither
  // make nor hide a peak.
  always_comb begin
    logic [16:0] neighbours [6];
    logic [18:0] window_sum;
    neighbours[0] = hist_previous[0];
    neighbours[1] = hist_previous[1];
    for (int bin = 0; bin < 4; bin++) begin
      neighbours[bin+2] = hist_current[bin];
    end
    for (int bin = 0; bin < 4; bin++) begin
      window_sum = {2'b00, neighbours[bin]} + {2'b00, neighbours[bin+1]} + {2'b00, neighbours[bin+2]};
      key_next[bin] = {window_sum, neighbours[bin+1]};
    end
  end

  vtx_clock_gate u_gate_key (
    .clk         (unit_clock),
    .enable      (hist_valid & ~(key_zero & hist_zero & previous_zero)),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_current <= key_next;
  end

  // Zero the keys below bin -1
  vtx_clock_gate u_gate_key_previous (
    .clk         (unit_clock),
    .enable      (hist_valid & ~(key_previous_zero & key_previous_cleared)),
    .test_enable (scan_en),
    .gated_clk   (key_previous_clk)
  );

  always_ff @(posedge key_previous_clk) begin
    if (hist_group == 7'd0) begin
      key_previous <= '{default: '0};
    end else begin
      key_previous <= key_current;
    end
  end

  // Test bins 4g-3 to 4g
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      key_window[place] = key_previous[place];
      key_window[place+4] = key_current[place];
    end
    for (int place = 1; place < 6; place++) begin
      at_least_next[place] = key_window[place] >= key_window[place+1];
    end
    for (int place = 0; place < 6; place++) begin
      at_least_after[place] = key_window[place] >= key_window[place+2];
    end
    for (int place = 0; place < 4; place++) begin
      peak[place] = key_window[place+2][KEY_WIDTH-1 -: 19] != 19'd0
                 && !at_least_next[place+1]
                 && !at_least_after[place]
                 && at_least_next[place+2]
                 && at_least_after[place+2];
    end
  end

  // Order the candidates. Only the first and last bin of a group can both be
  // peaks, and of equal keys the lower bin goes first.
  assign later_first = !(key_window[2] >= key_window[5]);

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
    upper_key <= key_window[upper_place+2];
    upper_bin <= first_bin + 8'(upper_place);
    lower_key <= key_window[lower_place+2];
    lower_bin <= first_bin + 8'(lower_place);
  end

  // Insert both candidates behind equal keys
  always_comb begin
    for (int slot = 0; slot < NUM_VERTICES; slot++) begin
      upper_above[slot] = upper_valid && upper_key > list_key[slot];
      lower_above[slot] = lower_valid && lower_key > list_key[slot];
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

endmodule
