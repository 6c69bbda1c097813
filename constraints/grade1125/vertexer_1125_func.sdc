# Vertexer functional mode, 1.125 GHz grade

set constraints_dir [file dirname [file dirname [info script]]]
set core_period 888
set axi_period 1776
source [file join $constraints_dir common_clocks.tcl]

# Hold scan_en low
set_case_analysis 0 [get_ports scan_en]

# Keep the released port budgets
# The uncertainties and the budgets stay in picoseconds, because jitter and the top's wires do not scale
# with the period. The lane path from lane*_last to lane*_ready keeps 888 - 376 - 376 - 28 = 108 ps.
source [file join $constraints_dir common_ports.tcl]
source [file join $constraints_dir common_interfaces.tcl]
