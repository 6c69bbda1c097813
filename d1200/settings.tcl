# Layout settings of the 1.2 GHz derivative

# Floorplan
# The outline is frozen: 3159 sites by 451 rows, sized from the frozen
# netlist (5,937.1 um2 of cells as scan flops and 4,868.9 um2 of macros) at
# the released share and aspect. A later netlist's share of it is
# reported, not used.
set floorplan(core_size) {170.586 121.77}

# Pins
# Each lane's last-beat permission sits beside its ready.
set pins(west) {
  {lane1_valid lane1_last lane1_ready lane1_last_ready lane1_data*}  0.02 0.48
  {lane0_valid lane0_last lane0_ready lane0_last_ready lane0_data*}  0.52 0.98
}

# Global route
# The router writes a congestion report only where some gcell is over its
# adjusted capacity, and the global-route stage reads the repaired route's
# report back. Each report is therefore started empty, for the router to
# replace, so that a route with no such gcell reads as none.
if {[info commands global_route_reported] eq ""} {
  rename global_route global_route_reported
  proc global_route {args} {
    set index [lsearch -exact $args -congestion_report_file]
    if {$index >= 0} {
      close [open [lindex $args [expr {$index + 1}]] w]
    }
    uplevel 1 [list global_route_reported {*}$args]
  }
}
