# Vertexer functional port budgets

# Lanes from the track finder
# lane*_last reaches lane*_ready through one gate. That path is intended and keeps 941 - 376 - 376 - 28 = 161 ps.
set lane_inputs [get_ports {lane?_valid lane?_last lane?_data[*]}]
set_input_delay {*}$core -max 376 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 376 [get_ports lane?_ready]
set_output_delay {*}$core -min 0 [get_ports lane?_ready]

# Record to the output formatter
set record_outputs [get_ports {rec_valid rec_last rec_data[*]}]
set_input_delay {*}$core -max 470 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 470 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# AXI4-Lite register port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 850 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 850 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports at the core clock
# The chains carry no function at the functional clocks. They get the tester's share of the shift period,
# 40%, here of the core period, so that they are timed as plain ports with no exception.
set_input_delay {*}$core -max 376 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 376 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
