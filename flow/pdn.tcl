# Power grid

source [file join [file dirname [info script]] common.tcl]
flow_open macros.odb

# Connect every supply pin, macros included
add_global_connection -net $pdn(power_net) -pin_pattern $pdn(power_pins) -power
add_global_connection -net $pdn(ground_net) -pin_pattern $pdn(ground_pins) -ground
global_connect
set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# Build the core grid: followpins on M1 and M2, a ring on M8 and M9,
# straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
lassign $pdn(ring) ring_widths ring_spacings ring_offsets
add_pdn_ring -grid core -layers {M8 M9} -widths $ring_widths -spacings $ring_spacings \
  -core_offsets $ring_offsets
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach {layer width spacing pitch offset} $pdn(straps) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}

# Stack vias from the top straps to the rails
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn(cut_pitch_stack)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_top)

# Join each macro's M4 supply bars to the M9 straps over it
set macro_masters {}
foreach inst [flow_macros] {
  set name [[$inst getMaster] getName]
  if {$name ni $macro_masters} {
    lappend macro_masters $name
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [concat $macros(halo) $macros(halo)]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn(cut_pitch_stack)

pdngen -failed_via_report [file join $build reports pdn_failed_vias.rpt]

# Check that every pin and shape is joined
flow_check_supplies
foreach net [list $pdn(power_net) $pdn(ground_net)] {
  check_power_grid -net $net -floorplanning
}

flow_save pdn.odb
