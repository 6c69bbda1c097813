# Tree stage estimate

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners cts.odb tt
flow_set_estimate
flow_set_routing_layers

# Write the netlist of the tree stage
set netlist [file join $build vertexer_cts.v]
write_verilog $netlist.part
file rename -force $netlist.part $netlist
puts "flow: wrote $netlist"

# Write the estimated wires at TT
# The power script reads them in place of the extracted TT wires of a
# routed layout, so that the two stages compare directly.
set spef [file join $build vertexer_cts_estimate.spef]
estimate_parasitics -placement -spef_file $spef.part
if {![file exists $spef.part]} {
  flow_fail "the estimate wrote no $spef"
}
file rename -force $spef.part $spef
puts "flow: wrote $spef"
