# Placed timing of the derivative by class

source [file join [file dirname [info script]] .. flow common.tcl]
flow_open place_detail.odb
flow_read_sdc
flow_set_rc
flow_set_routing_layers
estimate_parasitics -placement
puts "flow: timing $::env(FLOW_SDC) at the slow corner with ideal clocks and placement wires"

source [file join [file dirname [info script]] class_report.tcl]

# Class the failing endpoints, and those close to failing
# Clock latency, skew and routed wires come after placement, so the
# endpoints within 3% of the period are listed too, as the next to fail.
set failing [endpoints_under 0.0]
# A wider margin may be asked for with FLOW_CLASS_MARGIN, in ps
set near_margin 25.0
if {[info exists ::env(FLOW_CLASS_MARGIN)]} {
  set near_margin $::env(FLOW_CLASS_MARGIN)
}
set near [endpoints_under $near_margin]
set build $::env(FLOW_BUILD)
set table_file [file join $build reports classes.txt]
set table [open $table_file.part w]
write_table $table "Failing setup endpoints at SS, placed with ideal clocks ($::env(FLOW_SDC))" $failing
write_table $table "Setup endpoints under $near_margin ps at SS" $near
close $table
file rename -force $table_file.part $table_file
set classes [sum_classes $failing]
puts "flow: [llength $failing] failing endpoints in [dict size $classes] classes,\
  [llength $near] under $near_margin ps, in $table_file"

# Report an endpoint's worst path with its stage delays
proc report_endpoint {record file} {
  set name [dict get $record endpoint]
  set target [expr {[dict get $record end_port] ? [get_ports $name] : [get_pins $name]}]
  report_checks -path_delay max -to $target -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 >> $file
}

# Write the worst path of each class under the margin
set near_classes [sum_classes $near]
set class_paths [file join $build reports class_paths.rpt]
set file [open $class_paths w]
puts $file "Worst path of each class within the margin, [dict size $near_classes] classes"
close $file
foreach class [class_order $near_classes] {
  set file [open $class_paths a]
  puts $file "Class $class"
  close $file
  report_endpoint [dict get $near_classes $class record] $class_paths
}
puts "flow: worst path of each class in $class_paths"

# Write the worst paths of the design, one an endpoint
set worst_paths [file join $build reports worst_paths.rpt]
file delete $worst_paths
set worst_records {}
foreach path [find_timing_paths -path_delay max -group_path_count $report(paths) -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $worst_records] == $report(paths)} {
    break
  }
  set end [get_property $path endpoint]
  lappend worst_records [dict create endpoint [get_full_name $end] end_port [$end is_top_level_port]]
}
foreach record $worst_records {
  report_endpoint $record $worst_paths
}
puts "flow: worst [llength $worst_records] paths in $worst_paths"
