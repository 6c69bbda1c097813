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
