# Vertexer scan shift mode

set constraints_dir [file dirname [info script]]
set core_period 5000
set axi_period 5000
source [file join $constraints_dir common_clocks.tcl]

source [file join $constraints_dir common_ports.tcl]

# Ports to the tester
# The tester drives and samples every port while it shifts, and takes 2000 ps of the 5000 ps period on
# each side. The functional ports are timed alike, so nothing needs an exception.
# scan_en is a tester pin too: the tester lowers it for each capture edge and raises it again, so its tree
# to every scan flop and clock-gate test pin is timed here, with both the shift and the functional paths.
set core_inputs [get_ports {scan_en scan_in[*] lane?_valid lane?_last lane?_data[*] rec_ready}]
set core_outputs [get_ports {scan_out[*] lane?_ready rec_valid rec_last rec_data[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI ports to the tester
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
