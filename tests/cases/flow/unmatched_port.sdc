# Constraint on a missing port
# Names a lane port that the design lacks, so the flow must stop at the floorplan.
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 376 -clock clk [get_ports lane0_parity]
