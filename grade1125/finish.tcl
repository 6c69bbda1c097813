# Grade final views

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]
flow_read_libraries
set start $::env(GRADE_START_DB)
read_db $start
puts "flow: opened $start"

# Apply the rounds' swaps to release 1.2's own database
# The swap rounds run in sign-off's timer, which reads and writes DEF. A
# database read back from that DEF extracts differently in the router
# (release 1.2's ports read up to 10 ps later in the hand-off models with
# the same wires), so the final database is release 1.2's with the masters
# of the swap lists, and every other object stays as release 1.2 built it.
set block [flow_block]
set swapped 0
foreach list [split $::env(GRADE_SWAP_LISTS)] {
  set file [open $list]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      flow_fail "no cell $name in $start"
    }
    if {[[$inst getMaster] getName] ne $from} {
      flow_fail "$name is [[$inst getMaster] getName], not $from as $list says"
    }
    if {![$inst swapMaster [flow_find_master $to]]} {
      flow_fail "$name cannot take $to in place of $from"
    }
    incr swapped
  }
  close $file
}
puts "flow: $swapped cells swapped from the lists $::env(GRADE_SWAP_LISTS)"

# Check the layout
# A swap keeps the footprint, so every cell must still be legal where it was.
check_placement -verbose
flow_check_supplies

# Write the final views
set final [file join $build final]
file mkdir $final
write_def $final/vertexer.def.part
file rename -force $final/vertexer.def.part $final/vertexer.def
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
