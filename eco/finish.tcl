# ECO 1 fill and final views

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] common.tcl]
flow_open_corners $::env(ECO_FROM).odb
flow_set_rc
flow_read_sdc_after_tree

set final [file join $build final]
file mkdir $final

# Fill every gap in the rows
# The fill takes its names from its row and site, so the gaps that the
# patch left alone get the released fill back.
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose
flow_check_supplies
flow_check_constrained_after_tree

# Write the final views before extraction, which may drop the router's patches
flow_save final.odb
write_def $final/vertexer.def.part
file rename -force $final/vertexer.def.part $final/vertexer.def
write_db $final/vertexer.odb.part
file rename -force $final/vertexer.odb.part $final/vertexer.odb
write_verilog -remove_cells $finish(fill_cells) $final/vertexer.v
puts "flow: wrote $final/vertexer.def, .odb and .v"

# List the cells that the released database did not have
set released [dict create]
set file [open [file join $build reports released_cells.txt]]
foreach name [split [read -nonewline $file] \n] {
  dict set released $name 1
}
close $file
set new_cells {}
foreach inst [[flow_block] getInsts] {
  if {![dict exists $released [$inst getName]] && ![eco_is_fill [[$inst getMaster] getName]]} {
    lappend new_cells [$inst getName]
  }
}
set file [open [file join $build reports new_cells.txt] w]
puts $file [join $new_cells \n]
close $file
puts "flow: [llength $new_cells] cells are new against the released database"

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_report_corners final

# Sum up against the released database
set area [eco_cell_area]
set start_area $::env(ECO_START_AREA)
set file [open [file join $build reports area.txt] w]
puts $file [format "start_area_um2 %.4f\nfinal_area_um2 %.4f\nnet_area_um2 %.4f" $start_area $area [expr {$area - $start_area}]]
close $file
set fill 0
foreach inst [[flow_block] getInsts] {
  if {[eco_is_fill [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts [format "flow: %d cells, %.2f um2 of cells and taps, %+.2f um2 against the released database, %d fill cells" \
  [expr {[flow_count_cells] - $fill}] $area [expr {$area - $start_area}] $fill]
