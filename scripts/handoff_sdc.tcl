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

# Open the routed design at SS with sign-off's parasitics
# The constraints are resolved in sign-off's own timer, from the DEF, so
# that the port budgets name the reference register that sign-off takes.
# Sign-off times one corner a session, and each corner has a reference
# register of its own. The file names the one of SS, where setup binds, and
# the integration notes give both.
define_corners ss
foreach file [flow_corner_files ss] {
  read_liberty -corner ss $file
}
foreach lef [flow_lef_files] {
  read_lef $lef
}
read_def [file normalize [file join $::env(FLOW_FINAL) vertexer.def]]
read_spef [file join $out vertexer_SS.spef]
puts "handoff: read $::env(FLOW_FINAL)/vertexer.def with sign-off's SS parasitics"

# Read the mode's constraints behind the built tree
set ::env(FLOW_SDC) $sdc
flow_read_sdc_after_tree
set_operating_conditions -analysis_type on_chip_variation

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
