// Two-stage synchronizer
module vtx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // sample twice on clk
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
