# Router's extraction of the final layout

source [file join [file dirname [info script]] .. flow back_end.tcl]

set out $::env(HANDOFF_ROUTER_DIR)
file mkdir $out

# Open the routed design
flow_open_corners [file normalize [file join $::env(FLOW_FINAL) vertexer.odb]] {ss}

# Extract with the flow's rules, as release 1.3 wrote its views
# The kit has one set of extraction rules, so every corner takes this file.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $out/vertexer_SS.spef.part
file rename -force $out/vertexer_SS.spef.part $out/vertexer_SS.spef
file copy -force $out/vertexer_SS.spef $out/vertexer_FF.spef
puts "handoff: wrote the router's $out/vertexer_SS.spef and _FF.spef"
