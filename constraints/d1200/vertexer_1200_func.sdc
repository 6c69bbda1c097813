# Vertexer functional mode, 1.2 GHz derivative

set constraints_dir [file dirname [file dirname [info script]]]
set core_period 833
set axi_period 1666
source [file join $constraints_dir common_clocks.tcl]

# Hold scan_en low
set_case_analysis 0 [get_ports scan_en]

# Keep the released port budgets
# The uncertainties and the budgets stay in picoseconds, because jitter and the top's wires do not scale
# with the period. Both lane outputs come from flip-flops, so no input reaches them in the same cycle.
source [file join $constraints_dir common_ports.tcl]
source [file join $constraints_dir common_interfaces.tcl]

# Budget the last-beat permissions as the lane readies
# The finder abuts the west edge and takes the same 376 ps of both readies.
set_load 3 [get_ports lane?_last_ready]
set_output_delay {*}$core -max 376 [get_ports lane?_last_ready]
set_output_delay {*}$core -min 0 [get_ports lane?_last_ready]
