# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. flow back_end.tcl]

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set variable HANDOFF_[string toupper $mode]_SDC
if {![info exists ::env($variable)] || $::env($variable) eq ""} {
  flow_fail "no constraints for mode $mode: $variable is not set"
}
set sdc $::env($variable)
if {![file exists $sdc]} {
  flow_fail "no constraints for mode $mode at $sdc"
}

# Open the routed design at both corners with their parasitics
# The port budgets then name the register nearest the mean clock arrival
# at either corner, as sign-off picks it.
flow_open_corners [file normalize [file join $::env(FLOW_FINAL) vertexer.odb]]
foreach corner $corners(names) {
  read_spef -corner $corner [file join $out vertexer_$corners($corner).spef]
}

# Read the mode's constraints behind the built tree
set ::env(FLOW_SDC) $sdc
flow_read_sdc_after_tree

# Write them with every sourced file and reference pin resolved
set resolved [file join $out vertexer_$mode.sdc]
write_sdc -digits 3 $resolved.part

# Drop the library names from the driving cells
# The writer names the slow library, which a session at another corner
# does not have, while the cell name alone is found at every corner.
set input [open $resolved.part]
set text [read $input]
close $input
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set output [open $resolved w]
puts -nonewline $output $text
close $output
file delete $resolved.part
puts "handoff: $count driving cells freed of their library name"
puts "handoff: wrote $resolved from $sdc"
