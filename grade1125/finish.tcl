# Grade final views

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]
flow_read_libraries
foreach lef [flow_lef_files] {
  read_lef $lef
}
set from $::env(GRADE_FROM)
read_def [file join $build $from.def]
puts "flow: read [file join $build $from.def]"

# Check the layout
# A swap keeps the footprint, so every cell must still be legal where it was.
check_placement -verbose
flow_check_supplies

# Write the final views
set final [file join $build final]
file mkdir $final
file copy -force [file join $build $from.def] $final/vertexer.def
file mtime $final/vertexer.def [clock seconds]
write_db $final/vertexer.odb.part
file rename -force $final/vertexer.odb.part $final/vertexer.odb
write_verilog -remove_cells $finish(fill_cells) $final/vertexer.v
puts "flow: wrote $final/vertexer.def, .odb and .v"

# Sum up the area against release 1.2
set area [eco_cell_area]
set start_area $::env(GRADE_START_AREA)
set net_area [expr {round(($area - $start_area) * 1e4) / 1e4}]
set file [open [file join $build reports area.txt] w]
puts $file [format "start_area_um2 %.4f\nfinal_area_um2 %.4f\nnet_area_um2 %.4f" $start_area $area $net_area]
close $file
puts [format "flow: %.2f um2 of cells and taps, %+.2f um2 against release 1.2" $area $net_area]
