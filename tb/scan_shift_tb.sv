// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int MAX_LENGTH = 4000;
  localparam int MAX_CYCLES = 3 * (MAX_LENGTH + 8);
  localparam real HALF_PERIOD_NS = 2.5;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vertexer dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b0),
    .axi_rst_n     (1'b0),
    .lane0_valid   (1'b0),
    .lane0_last    (1'b0),
    .lane0_data    (96'd0),
    .lane0_ready   (),
    .lane1_valid   (1'b0),
    .lane1_last    (1'b0),
    .lane1_data    (96'd0),
    .lane1_ready   (),
    .rec_valid     (),
    .rec_last      (),
    .rec_data      (),
    .rec_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period, rising together
  always #(HALF_PERIOD_NS) clk = !clk;
  always #(HALF_PERIOD_NS) axi_clk = !axi_clk;

  // chain table: bit 16 inversion, bits 15:0 length in flip-flops
  logic [31:0] chain_table [0:CHAINS-1];
  int length [CHAINS];
  bit inverts [CHAINS];

  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int checked [CHAINS];
  int measured [CHAINS];
  int one_in [CHAINS];

  initial begin
    string table_file;
    int seed;
    int longest;
    int window;
    int cycles;
    logic expected;

    // read the chains
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SHIFT error: no +chains=FILE");
      $finish;
    end
    seed = 1;
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 32'hffffffff;
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[chain][15:0]);
      inverts[chain] = chain_table[chain][16];
      if (chain_table[chain] === 32'hffffffff || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SHIFT error: chain %0d has no usable length in %s", chain, table_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // walking one, walking zero, then random bits, one window each
    window = longest + 8;
    cycles = 3 * window;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        one_in[chain] = 1 + chain % 8;
        if (cycle < window)
          stimulus[cycle][chain] = (cycle == one_in[chain]);
        else if (cycle < 2 * window)
          stimulus[cycle][chain] = (cycle - window != one_in[chain]);
        else
          stimulus[cycle][chain] = $urandom_range(1, 0);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      checked[chain] = 0;
      measured[chain] = -1;
    end
    $display("SHIFT %0d chains of up to %0d flip-flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles,
             2.0 * HALF_PERIOD_NS);

    // shift, sampling each output before the next bit goes in
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && cycle < window && scan_out[chain] === !inverts[chain])
          measured[chain] = cycle - one_in[chain] + 1;
        if (cycle >= length[chain] - 1) begin
          expected = stimulus[cycle - length[chain] + 1][chain] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
    end

    // one line a chain for the driver
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d length %0d measured %0d checked %0d mismatches %0d first %0d", chain, length[chain],
               measured[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
    $display("SHIFT done");
    $finish;
  end

endmodule
