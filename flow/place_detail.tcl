# Detailed placement

source [file join [file dirname [info script]] common.tcl]
flow_open scan_stitch.odb
flow_read_sdc
flow_set_rc
flow_set_dont_use
flow_set_routing_layers

# Buffer the data ports
# Every port that switches gets its own buffer, so that the outside load
# and slew stop at the edge and never reach the logic behind it.
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

global_connect
flow_check_supplies
flow_check_constrained

# Save the placed design
flow_save place_detail.odb
flow_write_def vertexer_placed.def
write_verilog [file join $build vertexer_placed.v]

# Time the slow corner with on-chip variation, and more on the macros,
# whose views are typical only. These are sign-off's derates, set here
# whether or not the constraints set them.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind [expr {1.0 - $report(ocv)}]
  set_timing_derate -late $kind [expr {1.0 + $report(ocv)}]
}
foreach master $macros(masters) {
  set cells [get_lib_cells */$master]
  set_timing_derate -early -cell_delay [expr {1.0 - $report(macro_ocv)}] $cells
  set_timing_derate -late -cell_delay [expr {1.0 + $report(macro_ocv)}] $cells
  set_timing_derate -late -cell_check [expr {1.0 + $report(macro_ocv)}] $cells
}

# Report the worst paths and the electrical limits
estimate_parasitics -placement
set timing_report [file join $build reports place_timing.rpt]
report_checks -path_delay max -group_path_count $report(paths) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count $report(paths) -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts "flow: timing at the slow corner in $timing_report"

# Sum up
set block [flow_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {![$master isBlock] && ![string match $floorplan(tap_master) [$master getName]]} {
    incr cells
  }
}
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um" \
  [flow_um [$die dx]] [flow_um [$die dy]] [flow_um [$core dx]] [flow_um [$core dy]]]
puts [format "flow: %d cells placed, utilization %.1f%% with taps and macros" $cells [expr {100.0 * $cell_area / $core_area}]]
puts [format "flow: setup WNS %.1f ps, TNS %.1f ps at the slow corner" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Estimate congestion by a global route, kept out of the saved design
set congestion_report [file join $build reports congestion.rpt]
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
estimate_parasitics -global_routing
puts [format "flow: setup WNS %.1f ps, TNS %.1f ps on global routes" [sta::worst_slack -max] [sta::total_negative_slack -max]]
