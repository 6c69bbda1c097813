# Hand-off timing model of one corner

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] handoff_common.tcl]

set out $::env(HANDOFF_DIR)
set corner [string tolower $::env(HANDOFF_CORNER)]
set label [string toupper $corner]
if {![info exists corners($corner)]} {
  flow_fail "no corner $corner"
}

# Open the routed design at this corner alone
# With both corners loaded, the fast model takes the slow clock-to-output.
flow_open_corners [file normalize [file join $::env(FLOW_FINAL) vertexer.odb]] [list $corner]
handoff_timer_settings
read_spef [file join $out vertexer_$label.spef]
puts "handoff: read [file join $out vertexer_$label.spef]"

# Read the functional constraints without the clock ports' driving cell
# The model would otherwise count that buffer into every arc, and the top
# drives the pins with its own tree.
flow_read_sdc_after_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set model [file join $out vertexer_$label.lib]
write_timing_model -library_name vertexer_$label -cell_name vertexer $model.part
file rename -force $model.part $model
puts "handoff: wrote $model"
