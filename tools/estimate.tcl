# Layout estimates from the extraction rules

# Read the extraction rules last
# laypnr prices estimated wires by set_wire_rc and set_layer_rc until it has
# the rules, and the platform's per-layer values put the clk tree 22 ps later
# than extraction at SS. With -flow the rules stay in force when setRC.tcl is
# sourced again.
set_extraction_rules_file -flow [file join $::platform rcx_patterns.rules]
