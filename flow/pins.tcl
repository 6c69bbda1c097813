# Pin placement

source [file join [file dirname [info script]] common.tcl]
flow_open floorplan.odb

set block [flow_block]
set die [$block getDieArea]
set die_x0 [flow_um [$die xMin]]
set die_y0 [flow_um [$die yMin]]
set die_x1 [flow_um [$die xMax]]
set die_y1 [flow_um [$die yMax]]

# Track grid of a pin layer across the edge
proc track_grid {layer_name direction} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[flow_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [flow_um $origin] [flow_um $step]]
}

proc snap {value grid} {
  lassign $grid origin pitch
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Ports that match a group, in bit order within each pattern
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[flow_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set name [$bterm getName]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $matched]] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Spread ports evenly along a stretch of one edge
proc spread_pins {ports edge from to} {
  global pins die_x0 die_y0 die_x1 die_y1 placed
  if {[llength $ports] == 0} {
    return
  }
  if {$edge eq "west" || $edge eq "east"} {
    set layer $pins(hor_layer)
    set grid [track_grid $layer y]
    set low [expr {$die_y0 + $pins(edge_margin)}]
    set high [expr {$die_y1 - $pins(edge_margin)}]
  } else {
    set layer $pins(ver_layer)
    set grid [track_grid $layer x]
    set low [expr {$die_x0 + $pins(edge_margin)}]
    set high [expr {$die_x1 - $pins(edge_margin)}]
  }
  set start [expr {$low + $from * ($high - $low)}]
  set span [expr {($to - $from) * ($high - $low)}]
  set step [expr {$span / [llength $ports]}]
  if {$step < 2 * [lindex $grid 1]} {
    flow_fail "[llength $ports] pins do not fit on the $edge edge from $from to $to"
  }
  set index 0
  foreach port $ports {
    if {[dict exists $placed $port]} {
      flow_fail "$port is in two pin groups"
    }
    set along [snap [expr {$start + ($index + 0.5) * $step}] $grid]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along $die_y0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set placed $port $edge
    incr index
  }
  puts "flow: [llength $ports] pins on the $edge edge from $from to $to"
}

# Place the groups of each edge
set placed [dict create]
foreach edge {west east north south} {
  foreach {patterns from to} $pins($edge) {
    spread_pins [group_ports $patterns] $edge $from $to
  }
}

# Place the scan pairs in chain order
set scan_in_ports [group_ports [list "[lindex $pins(scan_pairs) 0]*"]]
set scan_out_ports [group_ports [list "[lindex $pins(scan_pairs) 1]*"]]
if {[llength $scan_in_ports] != $scan(chains) || [llength $scan_out_ports] != $scan(chains)} {
  flow_fail "expected $scan(chains) scan inputs and outputs"
}
set pairs {}
foreach in $scan_in_ports out $scan_out_ports {
  lappend pairs $in $out
}
set spans [expr {[llength $pins(scan_spans)] / 2}]
set per_span [expr {int(ceil($scan(chains) / double($spans))) * 2}]
set first 0
foreach {from to} $pins(scan_spans) {
  spread_pins [lrange $pairs $first [expr {$first + $per_span - 1}]] south $from $to
  incr first $per_span
}

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  flow_fail "ports with no edge: [lrange $missing 0 9]"
}

flow_save pins.odb
