# Vertexer scan shift mode, 1.2 GHz derivative

# Shift as in the released part
# Shift runs at 5000 ps on both clocks whatever the functional clock.
source [file join [file dirname [info script]] .. vertexer_shift.sdc]

# Time the last-beat permissions as the lane readies
set_load 3 [get_ports lane?_last_ready]
set_output_delay {*}$core -max 2000 [get_ports lane?_last_ready]
set_output_delay {*}$core -min 0 [get_ports lane?_last_ready]
