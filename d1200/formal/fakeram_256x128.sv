// Track buffer macro for the property proof
// Reads return zero. The proof compares the pins of each buffer copy
// instead, so no memory array enters the state.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = '0;

endmodule
