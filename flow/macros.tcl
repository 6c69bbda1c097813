# Macro placement

source [file join [file dirname [info script]] common.tcl]
flow_open pins.odb

set block [flow_block]
set core [$block getCoreArea]
set core_x0 [flow_um [$core xMin]]
set core_y0 [flow_um [$core yMin]]
set core_x1 [flow_um [$core xMax]]
set core_y1 [flow_um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
lassign $macros(halo) halo_x halo_y

# Find the macros by master
set all_macros [flow_insts_of $macros(masters)]
set blocks [flow_macros]
puts "flow: [llength $all_macros] macros of [llength $blocks] blocks"

proc match_one {pattern candidates} {
  set found {}
  foreach inst $candidates {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Assign the macros to their columns
set column_insts {}
set column_widths {}
foreach {name orient facing grouping patterns} $macros(columns) {
  set insts {}
  set width 0.0
  foreach pattern $patterns {
    set inst [match_one $pattern $all_macros]
    lappend insts $inst
    set width [expr {max($width, [flow_um [[$inst getMaster] getWidth]])}]
  }
  lappend column_insts $insts
  lappend column_widths $width
}
set assigned [concat {*}$column_insts]
foreach inst $blocks {
  if {$inst ni $assigned} {
    flow_fail "macro [$inst getName] has no column"
  }
}

# Share the free width between the logic regions
set free_width [expr {$core_x1 - $core_x0 - [tcl::mathop::+ {*}$column_widths]}]
if {[llength $macros(logic_shares)] != [llength $column_widths] + 1} {
  flow_fail "macros(logic_shares) needs one share more than there are columns"
}
set site_width [flow_um [[flow_find_site $design(site)] getWidth]]

# Layer of the first signal pin, and its centre above the master's origin
proc pin_layer_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [list [$box getTechLayer] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  flow_fail "[$master getName] has no signal pin"
}

# Shift, in um, that puts a placed macro's signal pins midway between two
# tracks of the routing layer above their own
proc between_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [[$pin_layer getUpperLayer] getUpperLayer]
  lassign [[[flow_block] findTrackGrid $above] getGridPatternX 0] origin count pitch
  set target [expr {$origin + (floor(double($centre - $origin) / $pitch) + 0.5) * $pitch}]
  return [flow_um [expr {round($target - $centre)}]]
}

# Place each column, its macros spread evenly over the core height
set x $core_x0
set index 0
foreach {name orient facing grouping patterns} $macros(columns) {
  set x [expr {$x + [lindex $macros(logic_shares) $index] * $free_width}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set insts [lindex $column_insts $index]
  set heights 0.0
  foreach inst $insts {
    set heights [expr {$heights + [flow_um [[$inst getMaster] getHeight]]}]
  }
  set gap [expr {($core_height - $heights) / ([llength $insts] + 1)}]
  set top [expr {$core_y1 - $gap}]
  foreach inst $insts {
    set master [$inst getMaster]
    set height [flow_um [$master getHeight]]
    set y [expr {$top - $height}]
    # Put the macro's pins on their layer's tracks
    lassign [pin_layer_offset $master] layer offset
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
    set origin [flow_um $origin]
    set pitch [flow_um $pitch]
    set y [expr {$origin - $offset + floor(($y + $offset - $origin) / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    # Keep the pins off the tracks of the layer above
    # A track over a pin makes the router drop a via onto it, whose landing
    # comes within 24 nm of the supply bars of fakeregfile_128x64 and breaks
    # the end-of-line spacing, so each pin is entered along its own layer.
    set x [expr {$x + [between_tracks $inst]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: %-28s %-7s %s at %.3f %.3f" [$inst getName] $name $orient $x $y]
    set top [expr {$y - $gap}]
  }
  set x [expr {$x + [lindex $column_widths $index]}]
  incr index
}

# Side of a placed macro on which its pins lie
proc pin_side {inst} {
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$pins_box eq ""} {
      set pins_box [list [$box xMin] [$box xMax]]
    } else {
      set pins_box [list [expr {min([lindex $pins_box 0], [$box xMin])}] [expr {max([lindex $pins_box 1], [$box xMax])}]]
    }
  }
  set bbox [$inst getBBox]
  if {[lindex $pins_box 1] - [$bbox xMin] < ([$bbox xMax] - [$bbox xMin]) / 4} {
    return west
  }
  if {[$bbox xMax] - [lindex $pins_box 0] < ([$bbox xMax] - [$bbox xMin]) / 4} {
    return east
  }
  return none
}

# Check the placement: inside the core, on the grid, apart by the halos
# but within a stack, pins facing their logic with room for hold buffers
set buffer_master [flow_find_master $macros(hold_buffer)]
set buffer_area [expr {[flow_um [$buffer_master getWidth]] * [flow_um [$buffer_master getHeight]]}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0
set stack_of [dict create]
set index 0
foreach {name orient facing grouping patterns} $macros(columns) {
  foreach inst [lindex $column_insts $index] {
    dict set stack_of $inst [expr {$grouping eq "stack" ? $name : ""}]
  }
  incr index
}
set index 0
foreach {name orient facing grouping patterns} $macros(columns) {
  foreach inst [lindex $column_insts $index] {
    set box [$inst getBBox]
    set x0 [flow_um [$box xMin]]
    set y0 [flow_um [$box yMin]]
    set x1 [flow_um [$box xMax]]
    set y1 [flow_um [$box yMax]]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      puts "flow: [$inst getName] lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "flow: [$inst getName] is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ne $orient} {
      puts "flow: [$inst getName] is [$inst getOrient], not $orient"
      incr faults
    }
    set side [pin_side $inst]
    if {$side ne $facing} {
      puts "flow: [$inst getName] pins face $side, not $facing"
      incr faults
    }

    # Free width in front of the pins, up to the next macro or the core edge
    set reach [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
    foreach other $all_macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set ox0 [flow_um [$obox xMin]]
      set oy0 [flow_um [$obox yMin]]
      set ox1 [flow_um [$obox xMax]]
      set oy1 [flow_um [$obox yMax]]
      set apart_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set apart_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
      set stack [dict get $stack_of $inst]
      set same_stack [expr {$stack ne "" && $stack eq [dict get $stack_of $other]}]
      if {$apart_x < 2 * $halo_x && $apart_y < 2 * $halo_y && !($same_stack && $apart_y >= 0)} {
        puts "flow: [$inst getName] and [$other getName] are closer than their halos"
        incr faults
      }
      if {$apart_y < 0} {
        if {$side eq "west" && $ox1 <= $x0} {
          set reach [expr {min($reach, $x0 - $ox1)}]
        } elseif {$side eq "east" && $ox0 >= $x1} {
          set reach [expr {min($reach, $ox0 - $x1)}]
        }
      }
    }
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set need [expr {$halo_x + $inputs * $macros(hold_buffers_per_input) * $buffer_area \
      / (($y1 - $y0) * $macros(hold_buffer_density))}]
    puts [format "flow: %-28s faces %s, %.1f um free, %.1f um needed for %d inputs" \
      [$inst getName] $side $reach $need $inputs]
    if {$reach < $need} {
      puts "flow: [$inst getName] has no room for its hold buffers"
      incr faults
    }
  }
  incr index
}
if {$faults > 0} {
  flow_fail "$faults faults in the macro placement"
}

# Insert the taps again, with the rows cut back by the halos, which keeps
# cells out of them
tapcell_ripup
tapcell -tapcell_master $floorplan(tap_master) -endcap_master $floorplan(tap_master) \
  -distance $floorplan(tap_distance) -halo_width_x $halo_x -halo_width_y $halo_y

flow_save macros.odb
