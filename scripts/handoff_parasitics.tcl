# Hand-off parasitics

source [file join [file dirname [info script]] .. flow back_end.tcl]

set out $::env(HANDOFF_DIR)
file mkdir $out

# Open the routed design
flow_open_corners [file normalize [file join $::env(FLOW_FINAL) vertexer.odb]] {ss}

# Extract as the flow does
# The kit has one set of extraction rules, so the slow, typical and fast
# files carry the same wires. Via resistance comes from the rules alone.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $out/vertexer_SS.spef.part
file rename -force $out/vertexer_SS.spef.part $out/vertexer_SS.spef
foreach corner {TT FF} {
  file copy -force $out/vertexer_SS.spef $out/vertexer_$corner.spef
}
puts "handoff: wrote $out/vertexer_SS.spef, _TT.spef and _FF.spef ([file size $out/vertexer_SS.spef] bytes each)"
