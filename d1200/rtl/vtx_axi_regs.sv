// AXI4-Lite register file
module vtx_axi_regs #(
  parameter int NUM_VERTICES = 4
) (
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic [7:0]   cfg_chi2_rphi_max,
  output logic [7:0]   cfg_chi2_rz_max,
  output logic [2:0]   cfg_stub_min,
  output logic [15:0]  cfg_pt_min,
  output logic [127:0] cfg_window,
  output logic [239:0] cfg_eta_edges,
  output logic [767:0] cfg_cos,
  output logic [7:0]   cfg_seed_min,

  input  logic         status_core_ready,
  input  logic         status_busy,
  input  logic [15:0]  status_record_count
);
  // Handshake flops, gated off in the reset's first cycle
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  // Refuse and withhold transfers while in reset
  // The flops clear one edge after axi_rst rises, so the ports are also gated
  // by axi_rst to keep every handshake closed from its first cycle.
  assign s_axi_awready = awready_q & ~axi_rst;
  assign s_axi_wready = wready_q & ~axi_rst;
  assign s_axi_bvalid = bvalid_q & ~axi_rst;
  assign s_axi_arready = arready_q & ~axi_rst;
  assign s_axi_rvalid = rvalid_q & ~axi_rst;


  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD = 10'h002;
  localparam logic [9:0] CUT_CHI2_WORD = 10'h004;
  localparam logic [9:0] CUT_STUBS_WORD = 10'h005;
  localparam logic [9:0] CUT_PT_WORD = 10'h006;
  localparam logic [9:0] SEED_MIN_WORD = 10'h009;
  localparam logic [9:0] WINDOW_WORD = 10'h010;
  localparam logic [9:0] ETA_EDGE_WORD = 10'h020;
  localparam logic [9:0] COS_WORD = 10'h040;

  localparam logic [31:0] ID_VALUE = 32'h5654_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Reset values of the tables
  localparam logic [15:0] ETA_EDGE_RESET [15] = '{
    -16'sd16474, -16'sd12051, -16'sd8722, -16'sd6183, -16'sd4205, -16'sd2608, -16'sd1247, 16'sd0,
    16'sd1247, 16'sd2608, 16'sd4205, 16'sd6183, 16'sd8722, 16'sd12051, 16'sd16474
  };

  localparam logic [11:0] COS_RESET [64] = '{
    12'd4095, 12'd4093, 12'd4088, 12'd4081, 12'd4071, 12'd4059, 12'd4044, 12'd4027,
    12'd4007, 12'd3985, 12'd3961, 12'd3934, 12'd3905, 12'd3873, 12'd3839, 12'd3803,
    12'd3765, 12'd3724, 12'd3681, 12'd3636, 12'd3588, 12'd3539, 12'd3487, 12'd3433,
    12'd3378, 12'd3320, 12'd3260, 12'd3198, 12'd3134, 12'd3068, 12'd3001, 12'd2932,
    12'd2861, 12'd2788, 12'd2713, 12'd2637, 12'd2559, 12'd2480, 12'd2399, 12'd2317,
    12'd2234, 12'd2149, 12'd2062, 12'd1975, 12'd1886, 12'd1797, 12'd1706, 12'd1614,
    12'd1521, 12'd1427, 12'd1332, 12'd1237, 12'd1141, 12'd1044, 12'd946, 12'd848,
    12'd750, 12'd651, 12'd551, 12'd451, 12'd351, 12'd251, 12'd151, 12'd50
  };

  // Write address and data channels
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_now;
  logic        write_done;
  logic        write_address_clock;
  logic        write_data_clock;

  assign write_now = write_address_held & write_data_held & ~bvalid_q;
  assign write_done = bvalid_q & s_axi_bready;

  // take the address while ready, then hold it until the response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      awready_q <= 1'b0;
      write_address_held <= 1'b0;
    end
    else if (awready_q) begin
      awready_q <= ~s_axi_awvalid;
      write_address_held <= s_axi_awvalid;
    end
    else if (!write_address_held || write_done) begin
      awready_q <= 1'b1;
      write_address_held <= 1'b0;
    end
  end

  vtx_clock_gate u_gate_write_address (
    .clk         (axi_clk),
    .enable      (awready_q & s_axi_awvalid),
    .test_enable (scan_en),
    .gated_clk   (write_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_word <= s_axi_awaddr[11:2];
  end

  // take the data the same way
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      wready_q <= 1'b0;
      write_data_held <= 1'b0;
    end
    else if (wready_q) begin
      wready_q <= ~s_axi_wvalid;
      write_data_held <= s_axi_wvalid;
    end
    else if (!write_data_held || write_done) begin
      wready_q <= 1'b1;
      write_data_held <= 1'b0;
    end
  end

  vtx_clock_gate u_gate_write_data (
    .clk         (axi_clk),
    .enable      (wready_q & s_axi_wvalid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= s_axi_wdata[15:0];
    write_strobe <= s_axi_wstrb[1:0];
  end

  // Write response
  logic write_allowed;
  logic write_response_clock;

  assign write_allowed = write_word == CUT_CHI2_WORD
                       || write_word == CUT_STUBS_WORD
                       || write_word == CUT_PT_WORD
                       || write_word == SEED_MIN_WORD
                       || write_word[9:4] == WINDOW_WORD[9:4]
                       || (write_word[9:4] == ETA_EDGE_WORD[9:4] && write_word[3:0] != 4'hf)
                       || write_word[9:6] == COS_WORD[9:6];

  vtx_clock_gate u_gate_write_response (
    .clk         (axi_clk),
    .enable      (axi_rst | write_now | s_axi_bready),
    .test_enable (scan_en),
    .gated_clk   (write_response_clock)
  );

  // raise bvalid on the edge that writes
  always_ff @(posedge write_response_clock) begin
    if (axi_rst) begin
      bvalid_q <= 1'b0;
    end
    else begin
      bvalid_q <= write_now;
    end
  end

  always_ff @(posedge write_response_clock) begin
    s_axi_bresp <= write_allowed ? OKAY : SLVERR;
  end

  // Read address channel
  logic       read_address_held;
  logic [9:0] read_word;
  logic       read_now;
  logic       read_address_clock;

  assign read_now = read_address_held & ~rvalid_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arready_q <= 1'b0;
      read_address_held <= 1'b0;
    end
    else if (arready_q) begin
      arready_q <= ~s_axi_arvalid;
      read_address_held <= s_axi_arvalid;
    end
    else if (!read_address_held || (rvalid_q && s_axi_rready)) begin
      arready_q <= 1'b1;
      read_address_held <= 1'b0;
    end
  end

  vtx_clock_gate u_gate_read_address (
    .clk         (axi_clk),
    .enable      (arready_q & s_axi_arvalid),
    .test_enable (scan_en),
    .gated_clk   (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_word <= s_axi_araddr[11:2];
  end

  // Table clock
  // The registers below take a clock only in the cycle of a write or
  // during reset, ahead of their own byte and entry gates.
  logic table_clock;

  vtx_clock_gate u_gate_table (
    .clk         (axi_clk),
    .enable      (axi_rst | write_now),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  // Register file
  logic [15:0] cut_chi2;
  logic [2:0]  cut_stubs;
  logic [15:0] cut_pt;
  logic [7:0]  seed_min;
  logic [7:0]  window [16];
  logic [15:0] eta_edge [16];
  logic [11:0] cosine [64];

  // write the byte lanes of each register through its own gate
  for (genvar b = 0; b < 2; b++) begin : g_cut_chi2
    logic       byte_clock;
    logic [7:0] entry;

    vtx_clock_gate u_gate (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == CUT_CHI2_WORD & write_strobe[b])),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      entry <= axi_rst ? 8'(16'h1e3c >> (8 * b)) : write_data[8 * b +: 8];
    end

    assign cut_chi2[8 * b +: 8] = entry;
  end

  logic cut_stubs_clock;

  vtx_clock_gate u_gate_cut_stubs (
    .clk         (table_clock),
    .enable      (axi_rst | (write_now & write_word == CUT_STUBS_WORD & write_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (cut_stubs_clock)
  );

  always_ff @(posedge cut_stubs_clock) begin
    cut_stubs <= axi_rst ? 3'd4 : write_data[2:0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_cut_pt
    logic       byte_clock;
    logic [7:0] entry;

    vtx_clock_gate u_gate (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == CUT_PT_WORD & write_strobe[b])),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      entry <= axi_rst ? 8'(16'd64 >> (8 * b)) : write_data[8 * b +: 8];
    end

    assign cut_pt[8 * b +: 8] = entry;
  end

  logic seed_min_clock;

  vtx_clock_gate u_gate_seed_min (
    .clk         (table_clock),
    .enable      (axi_rst | (write_now & write_word == SEED_MIN_WORD & write_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (seed_min_clock)
  );

  always_ff @(posedge seed_min_clock) begin
    seed_min <= axi_rst ? 8'd0 : write_data[7:0];
  end

  for (genvar k = 0; k < 16; k++) begin : g_window
    logic       entry_clock;
    logic [7:0] entry;

    vtx_clock_gate u_gate (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == WINDOW_WORD + 10'(k) & write_strobe[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= axi_rst ? 8'(4 + 3 * k) : write_data[7:0];
    end

    assign window[k] = entry;
  end

  for (genvar k = 0; k < 15; k++) begin : g_eta_edge
    logic [7:0] entry_low;
    logic [7:0] entry_high;
    logic       low_clock;
    logic       high_clock;

    vtx_clock_gate u_gate_low (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == ETA_EDGE_WORD + 10'(k) & write_strobe[0])),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    vtx_clock_gate u_gate_high (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == ETA_EDGE_WORD + 10'(k) & write_strobe[1])),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      entry_low <= axi_rst ? ETA_EDGE_RESET[k][7:0] : write_data[7:0];
    end

    always_ff @(posedge high_clock) begin
      entry_high <= axi_rst ? ETA_EDGE_RESET[k][15:8] : write_data[15:8];
    end

    assign eta_edge[k] = {entry_high, entry_low};
  end

  assign eta_edge[15] = '0;

  for (genvar a = 0; a < 64; a++) begin : g_cos
    logic [7:0] entry_low;
    logic [3:0] entry_high;
    logic       low_clock;
    logic       high_clock;

    vtx_clock_gate u_gate_low (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == COS_WORD + 10'(a) & write_strobe[0])),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    vtx_clock_gate u_gate_high (
      .clk         (table_clock),
      .enable      (axi_rst | (write_now & write_word == COS_WORD + 10'(a) & write_strobe[1])),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      entry_low <= axi_rst ? COS_RESET[a][7:0] : write_data[7:0];
    end

    always_ff @(posedge high_clock) begin
      entry_high <= axi_rst ? COS_RESET[a][11:8] : write_data[11:8];
    end

    assign cosine[a] = {entry_high, entry_low};
  end

  // Configuration to the core
  assign cfg_chi2_rphi_max = cut_chi2[7:0];
  assign cfg_chi2_rz_max = cut_chi2[15:8];
  assign cfg_stub_min = cut_stubs;
  assign cfg_pt_min = cut_pt;
  assign cfg_seed_min = seed_min;

  for (genvar k = 0; k < 16; k++) begin : g_cfg_window
    assign cfg_window[8 * k +: 8] = window[k];
  end

  for (genvar k = 0; k < 15; k++) begin : g_cfg_eta_edge
    assign cfg_eta_edges[16 * k +: 16] = eta_edge[k];
  end

  for (genvar a = 0; a < 64; a++) begin : g_cfg_cos
    assign cfg_cos[12 * a +: 12] = cosine[a];
  end

  // Read data
  logic [31:0] read_value;
  logic        read_listed;
  logic        read_response_clock;
  logic        read_data_clock;

  // select the addressed register
  always_comb begin
    read_value = '0;
    read_listed = 1'b1;
    if (read_word == ID_WORD) begin
      read_value = ID_VALUE;
    end
    else if (read_word == STATUS_WORD) begin
      read_value = {status_record_count, 14'd0, status_busy, status_core_ready};
    end
    else if (read_word == CONFIG_WORD) begin
      read_value = 32'(NUM_VERTICES);
    end
    else if (read_word == CUT_CHI2_WORD) begin
      read_value = {16'd0, cut_chi2};
    end
    else if (read_word == CUT_STUBS_WORD) begin
      read_value = {29'd0, cut_stubs};
    end
    else if (read_word == CUT_PT_WORD) begin
      read_value = {16'd0, cut_pt};
    end
    else if (read_word == SEED_MIN_WORD) begin
      read_value = {24'd0, seed_min};
    end
    else if (read_word[9:4] == WINDOW_WORD[9:4]) begin
      read_value = {24'd0, window[read_word[3:0]]};
    end
    else if (read_word[9:4] == ETA_EDGE_WORD[9:4] && read_word[3:0] != 4'hf) begin
      read_value = {16'd0, eta_edge[read_word[3:0]]};
    end
    else if (read_word[9:6] == COS_WORD[9:6]) begin
      read_value = {20'd0, cosine[read_word[5:0]]};
    end
    else begin
      read_listed = 1'b0;
    end
  end

  vtx_clock_gate u_gate_read_response (
    .clk         (axi_clk),
    .enable      (axi_rst | read_now | s_axi_rready),
    .test_enable (scan_en),
    .gated_clk   (read_response_clock)
  );

  // raise rvalid on the edge that samples the register
  always_ff @(posedge read_response_clock) begin
    if (axi_rst) begin
      rvalid_q <= 1'b0;
    end
    else begin
      rvalid_q <= read_now;
    end
  end

  vtx_clock_gate u_gate_read_data (
    .clk         (axi_clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    s_axi_rdata <= read_value;
    s_axi_rresp <= read_listed ? OKAY : SLVERR;
  end

endmodule
