# ECO 2 clock pins of the new registers

source [file join [file dirname [info script]] .. .. flow back_end.tcl]
source [file join [file dirname [info script]] .. common.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
flow_open_corners $from.odb
flow_set_estimate
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

set block [flow_block]
set places [eco_places]
set before [eco_net_pins]
set area_before [eco_cell_area]
remove_fillers
global_route -start_incremental

# Cells that ECO 2 added
set released [dict create]
set file [open [file join $build reports released_cells.txt]]
foreach name [split [read -nonewline $file] \n] {
  dict set released $name 1
}
close $file

# Leaf nets of the clock trunk of clk, with the places of their sinks
# The patch hangs a new sink on a net of the trunk found by value, which
# may be a net above the leaves. A new register or gate on clk goes on the
# leaf net of its nearest released sink of the same kind, as the tree
# builder would have placed it.
proc eco_trunk_leaves {clock_port} {
  set block [flow_block]
  set leaves {}
  foreach net [eco_buffer_tree [[$block findBTerm $clock_port] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [eco_is_buffer $inst]} {
        continue
      }
      lappend leaves [list $net $inst [string match ICG* [[$inst getMaster] getName]]]
    }
  }
  return $leaves
}

set leaves [eco_trunk_leaves clk]
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set on_trunk 0
  foreach entry $leaves {
    if {[lindex $entry 0] eq $net} {
      set on_trunk 1
    }
  }
  if {!$on_trunk} {
    continue
  }
  set gate [string match ICG* [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach entry $leaves {
    lassign $entry leaf sink sink_gate
    if {$sink_gate != $gate || ![dict exists $released [$sink getName]]} {
      continue
    }
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $leaf $sink]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no released sink of clk is like [$inst getName]"
  }
  lassign $best leaf sink
  if {$leaf ne $net} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    puts "flow: [$inst getName] moves from [$net getName] to [$leaf getName], the leaf of [$sink getName]"
    incr moved
  }
}
puts "flow: $moved clock pins of new cells moved to leaf nets"

# Keep each new gate's buffer beside its gate
# The buffer drives the gate's registers, so it sits at the gate, where
# the released gates' buffers sit.
set buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_eco_* [$inst getName]] || [dict exists $released [$inst getName]]} {
    continue
  }
  set gate_net [[$inst findITerm A] getNet]
  set gate [[eco_driver $gate_net] getInst]
  lassign [$gate getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend buffers $inst
  puts "flow: [$inst getName] placed at [$gate getName]"
}
eco_legalize $places

# Route the nets whose pins changed or moved
set touched [eco_touched_nets $before]
puts "flow: [llength $touched] nets touched, [eco_destroy_wires $touched] of them lose their wires"
global_route -end_incremental
eco_route
global_connect
flow_check_supplies

# Sum up the stage and save
set area_after [eco_cell_area]
eco_write_summary $to $places $area_before $area_after {}
flow_save $to.odb
flow_write_def $to.def

# Time the stage's own extraction, for the log
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_check_constrained_after_tree
flow_report_corners $to
