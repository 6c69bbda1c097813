# Vertexer layout constraints, 1.2 GHz derivative

set constraints_dir [file dirname [file dirname [info script]]]
set core_period 833
set axi_period 1666
source [file join $constraints_dir common_clocks.tcl]
source [file join $constraints_dir common_ports.tcl]
source [file join $constraints_dir common_interfaces.tcl]

# Budget the last-beat permissions as the lane readies
set_load 3 [get_ports lane?_last_ready]
set_output_delay {*}$core -max 376 [get_ports lane?_last_ready]
set_output_delay {*}$core -min 0 [get_ports lane?_last_ready]

# Leave scan_en free
# Unlike the sign-off modes, this times the shift paths between flops at the functional clocks, so they get
# hold repair. A zero delay on the pin times its buffer tree to the scan flops and clock gates as well.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
