# Layout settings of the 1.2 GHz derivative

# Floorplan
# The outline is provisional: 3050 sites by 436 rows, sized from the
# derivative's first netlist (5,207 um2 of cells as scan flops and 4,869 um2
# of macros) at the released share and aspect. A later netlist's share of
# it is reported, not used.
set floorplan(core_size) {164.7 117.72}

# Pins
# Each lane's last-beat permission sits beside its ready.
set pins(west) {
  {lane1_valid lane1_last lane1_ready lane1_last_ready lane1_data*}  0.02 0.48
  {lane0_valid lane0_last lane0_ready lane0_last_ready lane0_data*}  0.52 0.98
}
