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
  logic        hit_write;
  logic        hit_old;

  logic        merge_valid;
  logic        merge_clk;
  logic [6:0]  merge_addr;
  logic [8:0]  merge_weight [4];
  logic        merge_sel;
  logic        merge_from_a;
  logic        merge_from_b;
  logic        merge_from_write;
  logic        merge_from_old;
  logic [63:0] merge_base;
  logic [63:0] merge_word;
  logic        merge_sat;

  logic        write_valid;
  logic        write_clk;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic        write_sel;
  logic        write_sat;

  logic        old_clk;
  logic [63:0] old_data;

  logic [1:0]  sat_set;
  logic        scan_sel_last;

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
      unit_busy <= upd_valid | merge_valid;
    end
  end

  // Pipeline valids
  always_ff @(posedge unit_clock) begin
    if (rst) begin
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
      fill_idle <= 1'b1;
    end else begin
      merge_valid <= upd_valid;
      write_valid <= merge_valid;
      fill_idle <= !upd_valid && !merge_valid;
    end
  end

  // The words of the two updates ahead are not in the memory when this update's
  // read is taken: one is still being merged and the other is written in the same
  // cycle, which returns garbage. An update to either word takes it from the write
  // registers instead.
  assign hit_write = merge_valid && merge_addr == upd_addr && merge_sel == upd_sel;
  assign hit_old = write_valid && write_addr == upd_addr && write_sel == upd_sel;

  // Capture the update
  vtx_clock_gate u_gate_merge (
    .clk         (unit_clock),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_addr <= upd_addr;
    for (int field = 0; field < 4; field++) begin
      merge_weight[field] <= upd_eta[1:0] == 2'(field) ? upd_weight : 9'd0;
    end
    merge_sel <= upd_sel;
    merge_from_a <= !hit_write && !hit_old && !upd_sel;
    merge_from_b <= !hit_write && !hit_old && upd_sel;
    merge_from_write <= hit_write;
    merge_from_old <= hit_old && !hit_write;
  end

  // Select the newest copy of the word
  assign merge_base = ({64{merge_from_a}} & mem_rd_data[0])
                    | ({64{merge_from_b}} & mem_rd_data[1])
                    | ({64{merge_from_write}} & write_data)
                    | ({64{merge_from_old}} & old_data);

  // Add the weight with saturation
  always_comb begin
    logic [16:0] field_sum;
    merge_sat = 1'b0;
    for (int field = 0; field < 4; field++) begin
      field_sum = {1'b0, merge_base[16*field +: 16]} + {8'd0, merge_weight[field]};
      merge_word[16*field +: 16] = field_sum[16] ? 16'hffff : field_sum[15:0];
      merge_sat = merge_sat | field_sum[16];
    end
  end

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
  end

  // Word written in the previous cycle
  vtx_clock_gate u_gate_old (
    .clk         (unit_clock),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_data <= write_data;
  end

  // Row of each write, for the search's row flags
  assign row_write[0] = write_valid && !write_sel;
  assign row_write[1] = write_valid && write_sel;
  assign row_phi = write_addr[6:2];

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

    assign fill_read = upd_valid && upd_sel == 1'(copy);
    assign scan_read = scan_rd_en && scan_sel == 1'(copy);
    assign fill_write = write_valid && write_sel == 1'(copy);
    assign scan_write = scan_wr_en && scan_sel == 1'(copy);

    // Pass the search's addresses only with its own accesses, so that the
    // address pins of both copies hold while it steps past empty rows
    assign mem_rd_en[copy] = fill_read || scan_read;
    assign mem_rd_addr[copy] = scan_read ? scan_rd_addr : upd_addr;

    assign mem_wr_en[copy] = mem_clear || fill_write || scan_write;
    assign mem_wr_addr[copy] = mem_clear ? clear_addr : scan_write ? scan_wr_addr : write_addr;
    assign mem_wr_data[copy] = fill_write && !mem_clear ? write_data : 64'd0;
  end

  // Scan read data
  always_ff @(posedge clk) begin
    scan_sel_last <= scan_sel;
  end

  assign scan_rd_data = mem_rd_data[scan_sel_last];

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
