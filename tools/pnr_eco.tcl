# Repair options for the routed ECO

# Keep the routed cells where they stand
# Setup repair would otherwise move cells along late paths and rebuild logic
# cones, which reroutes far more nets than the cells it resizes.
lappend eco(setup_options) -skip_cell_moves -skip_placing_again -skip_remap

# Pad only the endpoints that miss hold
# By default hold repair also pads endpoints that meet the margin narrowly.
# On the routed design that took 845 buffers for 18 endpoints, against 21.
lappend eco(hold_options) -hold_missed_only
