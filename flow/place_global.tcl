# Global placement

source [file join [file dirname [info script]] common.tcl]
flow_open scan_swap.odb
flow_read_sdc
flow_set_rc
flow_set_dont_use
flow_set_routing_layers

# Reserve a third of the M7 tracks for the top's buses
# The stripes leave supply wires out, since the grid's via stacks cross M7
# inside them and would otherwise count as shorts.
set block [flow_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer $route(reserve_layer)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
set half_width [expr {[$layer getWidth] / 2}]
set period [expr {$route(reserve_tracks) * $route(reserve_period)}]
set stripes 0
for {set track 0} {$track + $route(reserve_tracks) <= $count} {incr track $period} {
  set x0 [expr {$origin + $track * $pitch - $half_width}]
  set x1 [expr {$origin + ($track + $route(reserve_tracks) - 1) * $pitch + $half_width}]
  create_obstruction -layer $route(reserve_layer) -except_pg \
    -region [list [flow_um $x0] [flow_um [$die yMin]] [flow_um $x1] [flow_um [$die yMax]]]
  incr stripes
}
puts "flow: $stripes stripes of $route(reserve_tracks) tracks kept free on $route(reserve_layer)"

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
flow_check_supplies
flow_save place_global.odb
