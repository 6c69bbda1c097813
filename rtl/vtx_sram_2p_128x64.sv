// Two-port 128x64 register file
module vtx_sram_2p_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic macro_clk;

  // One gate serves both ports. It takes the access pins of the same cycle,
  // and stays open in reset so that the first write of the clear is clocked.
  vtx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rd_en | wr_en | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (macro_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
