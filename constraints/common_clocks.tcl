# Vertexer clocks

# Create the core and AXI clocks
# axi_clk is divided outside and rises with every second clk edge, so both clocks start at 0 and are
# timed together, with no clock groups.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Set the clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 56 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Add the pin skew between the clocks
# The two clocks enter on separate pins, and chip integration must keep their arrival skew at those pins
# within 15 ps. Paths from one clock to the other carry that skew on top of the capture clock's uncertainty.
set pin_skew 15
set_clock_uncertainty -setup [expr {56 + $pin_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories
# The memories have typical Liberty views only, so their delays get 10% each way in place of 5%, and their
# setup checks 10% more.
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}
