# Vertexer layout constraints

set constraints_dir [file dirname [info script]]
set core_period 941
set axi_period 1882
source [file join $constraints_dir common_clocks.tcl]
source [file join $constraints_dir common_ports.tcl]
source [file join $constraints_dir common_interfaces.tcl]

# Leave scan_en free
# Unlike the sign-off modes, this times the shift paths between flops at the functional clocks, so they get
# hold repair. A zero delay on the pin times its buffer tree to the scan flops and clock gates as well.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
