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

# Stack vias from the straps to the rails
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn(cut_pitch_stack) \
  -max_columns $pdn(rail_stack_columns)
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

# Lay an M8 strap over each supply bar of every macro, on the bar's own net.
# The grid generator shifts M8 straps in a macro grid off the bars, so they
# are drawn here. Each joins the M9 straps of its net through the pads of
# the stacks that already land on its bar, and the other net's stacks lie
# on the other bars, at least 0.38 um away.
set block [flow_block]
lassign $pdn(macro_mesh) mesh_layer mesh_width
set mesh_layer [[$block getTech] findLayer $mesh_layer]
set half_width [expr {[flow_dbu_of $mesh_width] / 2}]
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Find the stacks that land on macros, with the pads added to their M8
  # landings for the minimum area
  set stacks {}
  foreach wire [$net getSWires] {
    foreach via [$wire getWires] {
      if {![$via isVia] && [$via getWireShapeType] ne "DRCFILL"} {
        continue
      }
      foreach inst [flow_macros] {
        set box [$inst getBBox]
        if {[$via xMin] < [$box xMax] && [$via xMax] > [$box xMin] && [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
          lappend stacks [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
          break
        }
      }
    }
  }

  # Draw a strap over every bar that a stack reaches
  set count 0
  foreach inst [flow_macros] {
    if {[$inst getOrient] ni {R0 MY}} {
      flow_fail "macro [$inst getName] is [$inst getOrient], and its bars are taken unflipped in y"
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set mterm [$master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach bar [$mpin getGeometry] {
        if {[[$bar getTechLayer] getName] ne "M4"} {
          continue
        }
        set y [expr {[$box yMin] + ([$bar yMin] + [$bar yMax]) / 2}]
        if {[$inst getOrient] eq "R0"} {
          set x0 [expr {[$box xMin] + [$bar xMin]}]
          set x1 [expr {[$box xMin] + [$bar xMax]}]
        } else {
          set x0 [expr {[$box xMax] - [$bar xMax]}]
          set x1 [expr {[$box xMax] - [$bar xMin]}]
        }
        # Cover the stacks and pads at the ends too, since a strap that
        # stops 28 nm short of a pad's edge breaks the M8 minimum step
        set reached 0
        foreach stack $stacks {
          lassign $stack via_x0 via_y0 via_x1 via_y1
          if {$via_x0 < $x1 && $via_x1 > $x0 && $via_y0 <= $y && $via_y1 >= $y} {
            set reached 1
            set x0 [expr {min($x0, $via_x0)}]
            set x1 [expr {max($x1, $via_x1)}]
          }
        }
        if {!$reached} {
          continue
        }
        odb::dbSBox_create $swire $mesh_layer $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
        incr count
      }
    }
  }
  puts "flow: $net_name has $count [$mesh_layer getName] straps over macro bars"
}

# Check that every pin and shape is joined
flow_check_supplies
foreach net [list $pdn(power_net) $pdn(ground_net)] {
  check_power_grid -net $net -floorplanning
}

flow_save pdn.odb
