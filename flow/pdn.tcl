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

# Find the gaps between the reserved M7 stripes, which global placement
# blocks from the same tracks
set block [flow_block]
set core [$block getCoreArea]
set reserve_layer [[$block getTech] findLayer $route(reserve_layer)]
lassign [[$block findTrackGrid $reserve_layer] getGridPatternX 0] track_origin track_count track_pitch
set stripe_tracks [expr {$route(reserve_tracks) * $route(reserve_period)}]
set stripe_period [expr {$stripe_tracks * $track_pitch}]
set stripe_count [expr {($track_count - $route(reserve_tracks)) / $stripe_tracks + 1}]
set gap_offset [expr {($route(reserve_tracks) - 1 + $stripe_tracks) * $track_pitch / 2.0}]
if {$gap_offset != round($gap_offset)} {
  flow_fail "the gaps between $route(reserve_layer) stripes are centred off the database grid"
}
set gap_offset [expr {round($gap_offset)}]

# Place the straps on the gap centres that keep clear of the ring
lassign $pdn(straps) strap_layer strap_width strap_periods
if {$strap_periods % 2} {
  flow_fail "the straps of the two nets must take alternate gaps, so a net's pitch must be an even number of stripe periods"
}
set strap_half [expr {[flow_dbu_of $strap_width] / 2}]
set ring_offset [flow_dbu_of [lindex $pdn(ring) 2 1]]
set ring_spacing [flow_dbu_of $pdn(strap_ring_spacing)]
set lowest [expr {[$core xMin] - $ring_offset + $ring_spacing + $strap_half}]
set highest [expr {[$core xMax] + $ring_offset - $ring_spacing - $strap_half}]
set first_gap [expr {int(ceil(double($lowest - $track_origin - $gap_offset) / $stripe_period))}]
set first_centre [expr {$track_origin + $gap_offset + $first_gap * $stripe_period}]
set strap_count [expr {($highest - $first_centre) / $stripe_period + 1}]
set strap_pitch [expr {$strap_periods * $stripe_period}]
set strap_spacing [expr {$strap_pitch / 2 - [flow_dbu_of $strap_width]}]
puts "flow: $strap_count $strap_layer straps centred in the gaps between $route(reserve_layer) stripes,\
  [flow_um $strap_pitch] um a net, first at x [flow_um $first_centre] um"
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing [flow_um $strap_spacing] \
  -pitch [flow_um $strap_pitch] -offset [flow_um [expr {$first_centre - [$core xMin]}]] \
  -number_of_straps $strap_count -extend_to_core_ring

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

# Check that the straps over the core height lie on the gap centres. The
# grid generator adds short straps of its own where rails beside a macro
# reach no strap of their net, and those are only listed.
set strap_layer [[$block getTech] findLayer $strap_layer]
set straps 0
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box dy] < [$core dy] / 2} {
        if {[$box dy] > [$box dx]} {
          puts "flow: short $net_name strap at x [flow_um $centre] um from y [flow_um [$box yMin]] to [flow_um [$box yMax]] um"
        }
        continue
      }
      if {($centre - $first_centre) % $stripe_period != 0} {
        flow_fail "$net_name strap at x [flow_um $centre] um is not centred in a gap between $route(reserve_layer) stripes"
      }
      incr straps
    }
  }
}
if {$straps != $strap_count} {
  flow_fail "found $straps [$strap_layer getName] straps over the core height, not $strap_count"
}

# Count the supply shapes on M7 that reach into a reserved stripe, with the
# spacing that a wire on the stripe's edge track needs
set reach [expr {[$reserve_layer getWidth] / 2 + [$reserve_layer getSpacing]}]
set stripe_span [expr {($route(reserve_tracks) - 1) * $track_pitch}]
set shapes 0
set inside 0
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        if {[$part getTechLayer] ne $reserve_layer} {
          continue
        }
        incr shapes
        set x0 [expr {[$part xMin] - $track_origin}]
        set x1 [expr {[$part xMax] - $track_origin}]
        set first [expr {max(0, ($x0 - $stripe_span - $reach) / $stripe_period)}]
        set last [expr {min($stripe_count - 1, ($x1 + $reach) / $stripe_period)}]
        for {set stripe $first} {$stripe <= $last} {incr stripe} {
          set left [expr {$stripe * $stripe_period - $reach}]
          if {$x0 < $left + $stripe_span + 2 * $reach && $x1 > $left} {
            incr inside
            break
          }
        }
      }
    }
  }
}
if {$inside} {
  flow_fail "$inside of $shapes supply shapes on $route(reserve_layer) reach into the $stripe_count reserved stripes"
}
puts "flow: $shapes supply shapes on $route(reserve_layer), none in the $stripe_count reserved stripes"

# Check that every pin and shape is joined
flow_check_supplies
foreach net [list $pdn(power_net) $pdn(ground_net)] {
  check_power_grid -net $net -floorplanning
}

flow_save pdn.odb
