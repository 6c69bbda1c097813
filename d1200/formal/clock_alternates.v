// Clock for the property proof
// The clock changes on every solver step and is low in the first.
module clock_alternates (
  input wire clk
);

  reg clk_before = 1'b1;

  always @($global_clock) clk_before <= clk;

  always @* assume (clk != clk_before);

endmodule
