# Vertexer functional mode

set constraints_dir [file dirname [info script]]
set core_period 941
set axi_period 1882
source [file join $constraints_dir common_clocks.tcl]

# Hold scan_en low
# The scan muxes and the clock gates' test pins then pass no shift path.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common_ports.tcl]
source [file join $constraints_dir common_interfaces.tcl]
