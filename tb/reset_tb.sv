// Reset testbench for netlists in four states
`timescale 1ns / 1ps

module reset_tb;

  localparam int OUTPUTS = 9;
  localparam int CORE_OUTPUTS = 4;
  localparam int LEAD_CYCLES = 2;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int AFTER_CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  wire lane0_ready;
  wire lane1_ready;
  wire rec_valid;
  wire rec_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_arready;
  wire s_axi_bvalid;
  wire s_axi_rvalid;

  vertexer dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .lane0_valid   (1'b0),
    .lane0_last    (1'b0),
    .lane0_data    (96'd0),
    .lane0_ready   (lane0_ready),
    .lane1_valid   (1'b0),
    .lane1_last    (1'b0),
    .lane1_data    (96'd0),
    .lane1_ready   (lane1_ready),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (),
    .rec_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      ()
  );

  // control outputs, the core's first
  wire [OUTPUTS-1:0] outputs = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready,
                                rec_last, rec_valid, lane1_ready, lane0_ready};
  string names [OUTPUTS] = '{"lane0_ready", "lane1_ready", "rec_valid", "rec_last", "s_axi_awready",
                             "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

  // axi_clk at twice the core period, rising with every other clk edge
  real period_ns = 0.941;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // rising edges since each reset pin fell
  int clk_edges = -1;
  int axi_edges = -1;
  always @(posedge clk)
    if (clk_edges >= 0)
      clk_edges++;
  always @(posedge axi_clk)
    if (axi_edges >= 0)
      axi_edges++;

  int check_edge = 3;
  int known_from [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples [OUTPUTS];

  initial begin
    int edges;
    int unknown_at_start;
    void'($value$plusargs("check_edge=%d", check_edge));
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = -1;
      unknown[index] = 0;
      first_unknown[index] = -1;
      samples[index] = 0;
    end

    // pull both resets low between clock edges, hold them and let go
    repeat (LEAD_CYCLES) @(negedge clk);
    @(negedge axi_clk);
    @(negedge clk);
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(outputs[index]))
        unknown_at_start++;
    $display("RESET start %0d of %0d outputs unknown before the reset", unknown_at_start, OUTPUTS);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_edges = 0;
    axi_edges = 0;
    $display("RESET pins low at %0.3f ns, held %0d clk cycles, checked from rising edge %0d of each clock",
             $realtime, RESET_CYCLES, check_edge);

    // sample every output in the middle of each clk cycle
    for (int cycle = 0; cycle < RESET_CYCLES + CLEAR_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        edges = index < CORE_OUTPUTS ? clk_edges : axi_edges;
        if ($isunknown(outputs[index])) begin
          known_from[index] = -1;
          if (edges >= check_edge) begin
            if (unknown[index] == 0)
              first_unknown[index] = edges;
            unknown[index]++;
          end
        end else if (known_from[index] < 0) begin
          known_from[index] = edges;
        end
        if (edges >= check_edge)
          samples[index]++;
      end
      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    end

    // one line an output for the driver
    for (int index = 0; index < OUTPUTS; index++)
      $display("RESET output %s known from edge %0d samples %0d unknown %0d first %0d final %b", names[index],
               known_from[index], samples[index], unknown[index], first_unknown[index], outputs[index]);
    $display("RESET done");
    $finish;
  end

endmodule
