# Clocks without port delays
# Leaves every output without an output delay, so the flow must stop on unconstrained endpoints.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]
