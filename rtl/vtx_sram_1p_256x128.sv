// Single-port 256x128 SRAM
module vtx_sram_1p_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic macro_clk;

  // The gate takes the access pins of the same cycle, and stays open in reset
  // so that no write right after it is lost.
  vtx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (en | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
