# Vertexer scan shift mode, 1.125 GHz grade

# Shift as in the released part
# Shift runs at 5000 ps on both clocks whatever the functional grade.
source [file join [file dirname [info script]] .. vertexer_shift.sdc]
