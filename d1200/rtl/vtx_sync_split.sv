// Two-stage synchronizer with a split second stage
module vtx_sync_split (
  input  logic clk,
  input  logic d,
  output logic q,
  output logic q_port
);

  logic meta;

  // sample once, then load both second stages from that sample
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
    q_port <= meta;
  end

endmodule
