// Jet map fill

module vtx_jet_fill #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [4:0]  upd_phi,
  input  logic [3:0]  upd_eta,
  input  logic [8:0]  upd_weight,
  input  logic        upd_sel,
  output logic        fill_idle,
  output logic [1:0]  sat,
  input  logic [1:0]  sat_clear,

  input  logic        scan_sel,
  input  logic        scan_rd_en,
  input  logic [6:0]  scan_rd_addr,
  output logic [63:0] scan_rd_data,
  input  logic        scan_wr_en,
  input  logic [6:0]  scan_wr_addr,
  output logic [1:0]  row_write,
  output logic [4:0]  row_phi,

  input  logic        mem_clear,
  input  logic [6:0]  clear_addr
);

  logic [6:0]  upd_addr;
  logic        hit_read;
  logic        hit_merge;
  logic        hit_write;

  logic        read_valid;
  logic        read_clk;
  logic [6:0]  read_addr;
  logic [1:0]  read_field;
  logic [8:0]  read_weight;
  logic        read_sel;
  logic        read_from_a;
  logic        read_from_b;
  logic        read_from_write;
  logic        read_from_old;
  logic        read_forward;

  logic        merge_valid;
  logic        merge_clk;
  logic [6:0]  merge_addr;
  logic [8:0]  merge_weight [4];
  logic        merge_sel;
  logic [3:0]  merge_from_write;
  logic        stored_clk;
  logic [63:0] merge_stored;
  logic [3:0]  field_sat;
  logic [63:0] merge_word;
  logic        merge_sat;

  logic        write_valid;
  logic        write_clk;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic        write_sel;
  logic        write_sat;
  logic [1:0]  write_copy;

  logic        old_clk;
  logic [63:0] old_data;

  logic [4:0]  write_row;

  logic [1:0]  sat_set;

  logic [1:0]  mem_rd_en;
  logic [6:0]  mem_rd_addr [2];
  logic [63:0] mem_rd_data [2];
  logic [1:0]  mem_wr_en;
  logic [6:0]  mem_wr_addr [2];
  logic [63:0] mem_wr_data [2];

  assign upd_addr = {upd_phi, upd_eta[3:2]};

  // Unit clock
  // The fill pipeline runs only while an update is in it.
  logic unit_clock;
  logic unit_busy;

  vtx_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (rst | upd_valid | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= upd_valid | read_valid | merge_valid;
    end
  end

  // Pipeline valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
      write_copy <= 2'b00;
      row_write <= 2'b00;
      fill_idle <= 1'b1;
    end else begin
      read_valid <= upd_valid;
      merge_valid <= read_valid;
      write_valid <= merge_valid;
      write_copy <= {merge_valid & merge_sel, merge_valid & ~merge_sel};
      row_write <= {merge_valid & merge_sel, merge_valid & ~merge_sel};
      fill_idle <= !upd_valid && !read_valid && !merge_valid;
    end
  end

  // The read data is registered before the add, so an update is read, then
  // merged, then written. The words of the three updates ahead are not in
  // the memory when this update's read is taken: the next two are still in
  // the pipeline and the third is written in the same cycle, which returns
  // garbage. The newest of them wins. The update right ahead hands its word
  // over at the merge, and the two before it at the read stage, from the
  // write and old registers.
  assign hit_read = read_valid && read_addr == upd_addr && read_sel == upd_sel;
  assign hit_merge = merge_valid && merge_addr == upd_addr && merge_sel == upd_sel;
  assign hit_write = write_valid && write_addr == upd_addr && write_sel == upd_sel;

  // Capture the update
  vtx_clock_gate u_gate_read (
    .clk         (unit_clock),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= upd_addr;
    read_field <= upd_eta[1:0];
    read_weight <= upd_weight;
    read_sel <= upd_sel;
    read_from_a <= !hit_merge && !hit_write && !upd_sel;
    read_from_b <= !hit_merge && !hit_write && upd_sel;
    read_from_write <= hit_merge;
    read_from_old <= hit_write && !hit_merge;
    read_forward <= hit_read;
  end

  // Merge stage
  vtx_clock_gate u_gate_merge (
    .clk         (unit_clock),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_addr <= read_addr;
    for (int field = 0; field < 4; field++) begin
      merge_weight[field] <= read_field == 2'(field) ? read_weight : 9'd0;
    end
    merge_sel <= read_sel;
    merge_from_write <= {4{read_forward}};
  end

  // Take the newest stored copy of the word
  // A word that the update right ahead hands over at the merge needs none.
  vtx_clock_gate u_gate_stored (
    .clk         (unit_clock),
    .enable      (read_valid & ~read_forward),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    merge_stored <= ({64{read_from_a}} & mem_rd_data[0])
                  | ({64{read_from_b}} & mem_rd_data[1])
                  | ({64{read_from_write}} & write_data)
                  | ({64{read_from_old}} & old_data);
  end

  // Add the weight with saturation
  // The word of the update right ahead is written back in this cycle and
  // loops to the add from the write register, which keeps the loop within
  // one cycle. The weight goes onto both the write register and the stored
  // word, and the select follows the adds, so that the loop starts at a
  // register. The adds are split for a short carry: bits 8:5 are added for
  // either carry from bits 4:0, and bits 15:9 take only the carry of bits
  // 8:0, so their increment and saturation come from the base alone.
  for (genvar field = 0; field < 4; field++) begin : g_add
    logic [15:0] sum [2];
    logic [1:0]  sum_sat;

    for (genvar source = 0; source < 2; source++) begin : g_source
      logic [15:0] base;
      logic [5:0]  low_sum;
      logic [4:0]  middle_sum;
      logic [4:0]  middle_carried;
      logic [4:0]  middle;
      logic [6:0]  upper;
      logic [6:0]  upper_next;
      logic        upper_full;

      assign base = (source == 0) ? merge_stored[16*field +: 16] : write_data[16*field +: 16];
      assign low_sum = {1'b0, base[4:0]} + {1'b0, merge_weight[field][4:0]};
      assign middle_sum = {1'b0, base[8:5]} + {1'b0, merge_weight[field][8:5]};
      assign middle_carried = {1'b0, base[8:5]} + {1'b0, merge_weight[field][8:5]} + 5'd1;
      assign middle = low_sum[5] ? middle_carried : middle_sum;

      // the upper bits either stay, or take the carry and hold at all ones
      assign upper = base[15:9];
      assign upper_full = &upper;
      assign upper_next = upper_full ? 7'h7f : upper + 7'd1;
      assign sum_sat[source] = middle[4] & upper_full;

      always_comb begin
        sum[source][15:9] = middle[4] ? upper_next : upper;
        sum[source][8:0] = {middle[3:0], low_sum[4:0]} | {9{sum_sat[source]}};
      end
    end

    assign merge_word[16*field +: 16] = merge_from_write[field] ? sum[1] : sum[0];
    assign field_sat[field] = merge_from_write[field] ? sum_sat[1] : sum_sat[0];
  end

  assign merge_sat = |field_sat;

  // Write stage
  vtx_clock_gate u_gate_write (
    .clk         (unit_clock),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= merge_addr;
    write_data <= merge_word;
    write_sel <= merge_sel;
    write_sat <= merge_sat;
    write_row <= merge_addr[6:2];
  end

  // Word written in the previous cycle
  // Only an update right behind the write can take the word from here.
  vtx_clock_gate u_gate_old (
    .clk         (unit_clock),
    .enable      (write_valid & upd_valid),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_data <= write_data;
  end

  // Row of each write, for the search's row flags
  // row_write and write_row copy the write stage's valid, select and row,
  // so that the search's flag lookup starts from registers of its own.
  assign row_phi = write_row;

  // Saturation flags
  assign sat_set[0] = write_valid && write_sat && !write_sel;
  assign sat_set[1] = write_valid && write_sat && write_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sat <= 2'b00;
    end else begin
      sat <= (sat & ~sat_clear) | sat_set;
    end
  end

  // Memory ports of both copies
  for (genvar copy = 0; copy < 2; copy++) begin : g_port
    logic fill_read;
    logic fill_write;
    logic scan_read;
    logic scan_write;
    logic clear_write;

    assign fill_read = upd_valid && upd_sel == 1'(copy);
    assign scan_read = scan_rd_en && scan_sel == 1'(copy);
    assign fill_write = write_valid && write_sel == 1'(copy);
    assign scan_write = scan_wr_en && scan_sel == 1'(copy);

    // Pass the search's addresses only with its own accesses, so that the
    // address pins of both copies hold while it steps past empty rows
    assign mem_rd_en[copy] = fill_read || scan_read;
    assign mem_rd_addr[copy] = scan_read ? scan_rd_addr : upd_addr;

    // The write enable takes write_copy, a copy of the write stage's valid
    // and select that drives nothing else, because it opens the clock gate
    // too. The fill and the search are idle through the memory clear, so the
    // clear flag selects neither the address nor the data of a write. A fill
    // write and a search write never meet in one copy, so the address is an
    // AND-OR of the three.
    assign mem_wr_en[copy] = mem_clear || write_copy[copy] || scan_write;
    assign clear_write = !write_copy[copy] && !scan_write;
    assign mem_wr_addr[copy] = ({7{write_copy[copy]}} & write_addr) | ({7{scan_write}} & scan_wr_addr) | ({7{clear_write}} & clear_addr);
    assign mem_wr_data[copy] = fill_write ? write_data : 64'd0;
  end

  // Scan read data
  // The copy of the last read picks the data, with a select register for
  // each field. The search uses the data only in the cycle after a read,
  // so the selects load only with a read, on a gate of their own on clk,
  // because the unit clock stops while the search reads.
  logic       scan_sel_clk;
  logic [3:0] scan_sel_last;

  vtx_clock_gate u_gate_scan_sel (
    .clk         (clk),
    .enable      (scan_rd_en),
    .test_enable (scan_en),
    .gated_clk   (scan_sel_clk)
  );

  always_ff @(posedge scan_sel_clk) begin
    scan_sel_last <= {4{scan_sel}};
  end

  for (genvar field = 0; field < 4; field++) begin : g_scan_data
    assign scan_rd_data[16*field +: 16] = scan_sel_last[field] ? mem_rd_data[1][16*field +: 16] : mem_rd_data[0][16*field +: 16];
  end

  // Map copies of the lane
  if (LANE == 0) begin : g_lane0
    vtx_sram_2p_128x64 u_jetmap_l0_a (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (mem_rd_en[0]),
      .rd_addr (mem_rd_addr[0]),
      .rd_data (mem_rd_data[0]),
      .wr_en   (mem_wr_en[0]),
      .wr_addr (mem_wr_addr[0]),
      .wr_data (mem_wr_data[0])
    );

    vtx_sram_2p_128x64 u_jetmap_l0_b (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (mem_rd_en[1]),
      .rd_addr (mem_rd_addr[1]),
      .rd_data (mem_rd_data[1]),
      .wr_en   (mem_wr_en[1]),
      .wr_addr (mem_wr_addr[1]),
      .wr_data (mem_wr_data[1])
    );
  end else begin : g_lane1
    vtx_sram_2p_128x64 u_jetmap_l1_a (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (mem_rd_en[0]),
      .rd_addr (mem_rd_addr[0]),
      .rd_data (mem_rd_data[0]),
      .wr_en   (mem_wr_en[0]),
      .wr_addr (mem_wr_addr[0]),
      .wr_data (mem_wr_data[0])
    );

    vtx_sram_2p_128x64 u_jetmap_l1_b (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (mem_rd_en[1]),
      .rd_addr (mem_rd_addr[1]),
      .rd_data (mem_rd_data[1]),
      .wr_en   (mem_wr_en[1]),
      .wr_addr (mem_wr_addr[1]),
      .wr_data (mem_wr_data[1])
    );
  end

endmodule
