# Fill and final views

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners eco.odb
flow_set_rc
flow_read_sdc_after_tree

set final $::env(FLOW_FINAL)
file mkdir $final

# Fill every gap in the rows
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose
flow_check_supplies
flow_check_constrained_after_tree

# Write the final views
# The DEF goes out before extraction, which may drop the router's patches.
flow_save finish.odb
write_def $final/vertexer.def.part
file rename -force $final/vertexer.def.part $final/vertexer.def
write_db $final/vertexer.odb.part
file rename -force $final/vertexer.odb.part $final/vertexer.odb
write_verilog -remove_cells $finish(fill_cells) $final/vertexer.v
puts "flow: wrote $final/vertexer.def, .odb and .v"

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_report_corners final

# Sum up
set block [flow_block]
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $finish(fill_cells)} {
    incr fill
    continue
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
}
puts [format "flow: %d cells, %.1f um2 of cells and taps, %d fill cells" \
  [expr {[flow_count_cells] - $fill}] $cell_area $fill]
