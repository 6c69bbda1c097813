# Global routing

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners cts.odb
flow_set_estimate
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

set cells_before [flow_count_cells]

# Route on the gcell grid
# The M7 stripes made at global placement stay in the design, so the router
# sees them as blockages.
set stripes [flow_reserved_stripes]
if {$stripes == 0} {
  flow_fail "no $route(reserve_layer) stripes are kept for the top's buses"
}
puts "flow: $stripes stripes on $route(reserve_layer) kept for the top's buses"
set_global_routing_layer_adjustment $route(signal) $groute(adjustment)
global_route -congestion_iterations $groute(congestion_iterations) -verbose \
  -congestion_report_file [file join $build reports route_congestion.rpt]
estimate_parasitics -global_routing
flow_report_corners global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
set cells_before_hold [flow_count_cells]
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent)
set hold_buffers [expr {[flow_count_cells] - $cells_before_hold}]
detailed_placement
check_placement -verbose
set congestion_report [file join $build reports route_congestion_repaired.rpt]
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Stop on gcells over their full capacity
# The report lists the gcells over the capacity less the adjustment, which
# is kept for the detailed router. Those are allowed as long as the full
# capacity holds.
set over_adjusted 0
set over_full 0
set file [open $congestion_report]
foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
  incr over_adjusted
  if {$usage > $capacity / (1.0 - $groute(adjustment))} {
    incr over_full
  }
}
close $file
puts "flow: $over_adjusted gcells over the adjusted capacity, $over_full over the full capacity"
if {$over_full > 0} {
  flow_fail "$over_full gcells overflow, listed in $congestion_report"
}

# Check the antenna rules on the routes
set antennas [check_antennas -report_file [file join $build reports route_global_antennas.rpt]]
puts "flow: $antennas antenna violations on the global routes"

# Sum up
set cells [flow_count_cells]
puts "flow: $cells cells, [expr {$cells - $cells_before}] added, $hold_buffers of them for hold"
flow_report_corners route_global

global_connect
flow_check_supplies
flow_check_constrained_after_tree
flow_save route_global.odb
