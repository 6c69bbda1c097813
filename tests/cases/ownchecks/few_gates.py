#!/usr/bin/env python3
# Netlist short of clock gates and over the SLVT share
# Writes a small netlist in which one of four flip-flops is behind the clock
# gate, through a buffer, and three of the seven standard cells are SLVT,
# beside a tap cell that is not counted. Both the SLVT share check and the
# clock gating check must fail on it.

import sys

NETLIST = """\
module few_gates (clk, enable, data, result);
  input clk;
  input enable;
  input [3:0] data;
  output [3:0] result;

  wire low;
  wire gated_clock;
  wire buffered_clock;

  TAPCELL_ASAP7_75t_R tap ();
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_SL tree (.A(gated_clock), .Y(buffered_clock));
  SDFHx1_ASAP7_75t_R gated (.CLK(buffered_clock), .D(data[0]), .SE(low), .SI(low), .QN(result[0]));
  SDFHx1_ASAP7_75t_SL free_1 (.CLK(clk), .D(data[1]), .SE(low), .SI(low), .QN(result[1]));
  SDFHx1_ASAP7_75t_SL free_2 (.CLK(clk), .D(data[2]), .SE(low), .SI(low), .QN(result[2]));
  SDFHx1_ASAP7_75t_R free_3 (.CLK(clk), .D(data[3]), .SE(low), .SI(low), .QN(result[3]));
endmodule
"""

if len(sys.argv) != 2:
    sys.exit("usage: few_gates.py OUT")
open(sys.argv[1], "w").write(NETLIST)
print(f"few_gates.py: wrote {sys.argv[1]}")
