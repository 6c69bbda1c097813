# Ground pins left open
# Connects only pins named GND to the ground net, so every VSS pin stays unconnected and the power grid stage must stop.
set pdn(ground_pins) {^GND$}
