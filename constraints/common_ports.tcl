# Vertexer port drive, load and resets

# Drive the clock pins
# The top's clock tree ends at each pin in a buffer of strength 8, the largest that a port may assume.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]

# Drive the other inputs
# Every sender (finder, formatter, AXI fabric, tester) launches from a flop through an x4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Load the lane outputs
# The finder abuts the west edge, so lane*_ready sees one input and a few microns of wire.
set_load 3 [get_ports lane?_ready]

# Load the record outputs
# The formatter is across the die, and the top buffers the record at the east edge within about 30 um (5 fF)
# of wire plus the buffer's input.
set_load 6 [get_ports {rec_valid rec_last rec_data[*]}]

# Load the AXI and scan outputs
set_load 4 [get_ports -filter "direction == output" s_axi_*]
set_load 4 [get_ports scan_out[*]]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Clock the reset pins
# rst_n and axi_rst_n are asynchronous at the pin and each enters a two-stage synchronizer in its own domain.
# A zero delay on the pin's own clock makes the synchronizer inputs constrained endpoints, and the bound
# below replaces their clocked check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]

# Bound the reset pins
# Half a core period keeps both synchronizers near the north edge, whatever the clock latency.
set_max_delay 470 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# Skip hold on the reset pins
# The pins change at any time, and the synchronizer's first stage absorbs a hold miss as metastability.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
