# Detailed routing

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners route_global.odb
flow_set_estimate
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

# Route on the tracks
# The router also cures antenna violations at its end, though the kit's LEF
# gives no antenna rules.
set drc_report [file join $build reports route_drc.rpt]
detailed_route -output_drc $drc_report

# Repair antennas on the routed wires, and route again where that changed
set antennas [check_antennas -report_file [file join $build reports route_antennas.rpt]]
puts "flow: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report
  set antennas [check_antennas -report_file [file join $build reports route_antennas.rpt]]
  puts "flow: $antennas antenna violations after repair"
}

# Count what the router's checker still finds, and save
proc count_violations {path} {
  file delete $path
  detailed_route -check_only -output_drc $path
  if {![file exists $path]} {
    flow_fail "the router's checker wrote no $path"
  }
  set file [open $path]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "flow: $violations routing violations, listed in $path"
}
count_violations $drc_report
global_connect
flow_check_supplies
flow_save route_detail.odb

# Time the extracted wires
# The DEF and database are saved before extraction, which may drop the
# router's patches.
set rules [file join $platform rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules
flow_report_corners route_detail

# Repair hold where the extracted wires miss it
# The long scan and port nets come out a few ps faster than on the global
# routes. The new buffers are placed and their nets routed again.
if {[flow_slack ff min] < 0} {
  set cells_before [flow_count_cells]
  global_route -start_incremental
  repair_timing -hold -hold_margin $repair(routed_hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  puts "flow: [expr {[flow_count_cells] - $cells_before}] hold buffers added on the routed wires"
  count_violations $drc_report
  global_connect
  flow_check_supplies
  flow_save route_detail.odb
  extract_parasitics -for_timing -ext_model_file $rules
  flow_report_corners route_repaired
}

# Check that the M7 stripes are still there
# The router treats them as blockages, so a wire inside one would be
# counted among the violations above.
if {[flow_reserved_stripes] == 0} {
  flow_fail "the $route(reserve_layer) stripes are gone"
}
puts "flow: [flow_reserved_stripes] stripes on $route(reserve_layer) kept for the top's buses"
