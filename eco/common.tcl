# Shared steps of the ECO stages

proc eco_is_fill {master_name} {
  global finish
  return [expr {$master_name in $finish(fill_cells)}]
}

# Master, place and orientation of every cell but the fill
proc eco_places {} {
  set places [dict create]
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[eco_is_fill $master]} {
      continue
    }
    dict set places [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Cell pins of every signal net, with the cells' places
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Area of the standard cells and taps, fill left out
proc eco_cell_area {} {
  set area 0.0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_is_fill [$master getName]]} {
      continue
    }
    set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  return $area
}

proc eco_master_area {name} {
  set master [flow_find_master $name]
  return [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}

proc eco_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Remove combinational cells that drive nothing, and then their drivers
# that drive nothing else. Registers, clock gates and memories stay.
proc eco_remove_dead {} {
  set removed {}
  set pending [[flow_block] getInsts]
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      if {[catch {$inst getName}]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set outputs {}
      set inputs {}
      set keep 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {$type eq "CLOCK"} {
          set keep 1
        }
        if {$type ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs $iterm
          if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [eco_input_loads $net] > 0)} {
            set keep 1
          }
        } elseif {$net ne "NULL"} {
          lappend inputs $net
        }
      }
      if {$keep || [llength $outputs] == 0} {
        continue
      }
      lappend removed [list [$inst getName] [$master getName]]
      foreach iterm $outputs {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend next [$iterm getInst]
          }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    set pending [lsort -unique $next]
  }
  return $removed
}

# Start each new cell at the mean place of the placed cells on its nets,
# nets of many pins such as clocks and enables left out
proc eco_place_near {insts} {
  set known [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $known [$neighbour getName]]} {
            lassign [dict get $known [$neighbour getName]] x y
          } elseif {[$neighbour isPlaced] && [lsearch -exact $insts $neighbour] < 0} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set known [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $known [$inst getName]]} {
      flow_fail "[$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[dict get $known [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new, resized and moved cells alone, every other cell locked
proc eco_legalize {places} {
  set locked {}
  set free 0
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![eco_is_fill [[$inst getMaster] getName]]} {
      incr free
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "flow: $free new, resized or moved cells legalized, [llength $locked] cells locked"
}

# Nets whose pins changed or moved since a snapshot
proc eco_touched_nets {before} {
  set touched {}
  dict for {name pins} [eco_net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [[flow_block] findNet $name]
    }
  }
  return $touched
}

proc eco_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Nets named in a router message, by net, pin or cell
proc eco_nets_named_in {message} {
  set block [flow_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
    set word [string trimright $word .:]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
      continue
    }
    set inst [$block findInst $word]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Route what has no wires, retrying where the router finds a pin without
# access on a net that kept its wires, then cure antennas and count what
# the router's checker still finds
proc eco_route {} {
  global build
  set drc_report [file join $build reports eco_route_drc.rpt]
  set routed 0
  for {set try 1} {$try <= 3 && !$routed} {incr try} {
    if {![catch {detailed_route -output_drc $drc_report} message]} {
      set routed 1
      break
    }
    puts "flow: detailed routing stopped: $message"
    set nets [eco_nets_named_in $message]
    if {![string match *DRT-1231* $message] || [llength $nets] == 0} {
      flow_fail "detailed routing failed on the patch"
    }
    puts "flow: [eco_destroy_wires $nets] more nets lose their wires"
  }
  if {!$routed} {
    flow_fail "detailed routing still stops after three tries"
  }
  set antenna_report [file join $build reports eco_antennas.rpt]
  set antennas [check_antennas -report_file $antenna_report]
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report
    set antennas [check_antennas -report_file $antenna_report]
  }
  file delete $drc_report
  detailed_route -check_only -output_drc $drc_report
  if {![file exists $drc_report]} {
    flow_fail "the router's checker wrote no $drc_report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "flow: $violations routing violations and $antennas antenna violations after the patch"
  if {$violations > 0 || $antennas > 0} {
    flow_fail "the patch's routing is not clean, see $drc_report"
  }
}

# Driver pin of a net, or NULL
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock nets below a net, through buffers alone
proc eco_buffer_tree {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![eco_is_buffer $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
      }
    }
  }
  return $nets
}

# Hang a new clock gate where the tree builder hung the released gates of
# the same gated clock. The patch connects the gate to one net of that
# clock's buffer tree, found by value, which may be a leaf across the
# block. The gate moves to the leaf of the nearest released gate that,
# like it, clocks a group of registers through one buffer, and gets a
# buffer of that gate's size, so that its registers sit as deep in the
# tree as their neighbours. Returns the new buffer.
proc eco_hang_gate {gate} {
  set block [flow_block]
  set name [$gate getName]
  set clock_pin [$gate findITerm CLK]
  set gclk [[$gate findITerm GCLK] getNet]
  # root of the gated clock: up through buffers from the patch's net
  set root [$clock_pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [eco_driver $root]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  # registers behind the new gate, and their centre
  set sinks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$gclk getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $sinks] == 0} {
    flow_fail "$name clocks nothing"
  }
  set centre_x [expr {round($sum_x / [llength $sinks])}]
  set centre_y [expr {round($sum_y / [llength $sinks])}]
  # nearest released gate of the same tree that drives one buffer
  set best ""
  set best_distance 0
  foreach net [eco_buffer_tree $root] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $gate || [$iterm getMTerm] ne [[$other getMaster] findMTerm CLK] ||
          ![string match ICG* [[$other getMaster] getName]]} {
        continue
      }
      set out [[$other findITerm GCLK] getNet]
      set loads {}
      foreach load [$out getITerms] {
        if {[$load getInst] ne $other} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![eco_is_buffer [lindex $loads 0]]} {
        continue
      }
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $other [lindex $loads 0] $net]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    flow_fail "no released gate on the tree of [$root getName] drives one buffer"
  }
  lassign $best sibling sibling_buffer leaf
  # the leaf of that gate, and a buffer like its own
  $clock_pin disconnect
  $clock_pin connect $leaf
  set buffer_name "clkbuf_eco_[string map {. _ \\ {} [ _ ] _} $name]"
  set buffer [odb::dbInst_create $block [$sibling_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gclk
  [$buffer findITerm Y] connect $net
  # the buffer at the registers' centre, the gate between it and its
  # neighbour, which sits by its leaf
  lassign [$sibling getLocation] x y
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {round(($x + $centre_x) / 2.0)}] [expr {round(($y + $centre_y) / 2.0)}]
  $gate setPlacementStatus PLACED
  puts [format "flow: %s on %s beside %s, %s %s for its %d registers" $name [$leaf getName] \
    [$sibling getName] $buffer_name [[$buffer getMaster] getName] [llength $sinks]]
  return $buffer
}

# Port behind a clock pin, through buffers, inverters and clock gates
proc eco_clock_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach candidate [$driver getITerms] {
      set mterm [$candidate getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "A"} {
        set next $candidate
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan chain from scan_in[index]: each element with the pin that takes
# its scan data, through the buffers and inverters that repair put in
proc eco_trace_chain {index} {
  global scan
  set block [flow_block]
  set net [[$block findBTerm "$scan(in_port)\[$index\]"] getNet]
  set elements {}
  for {set step 0} {$step < 1000} {incr step} {
    set found ""
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0 && $found eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$current in $seen} {
        continue
      }
      lappend seen $current
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "$scan(out_port)\[$index\]"} {
          set found [list end $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match $scan(flop_masters) $master] && $pin eq "SI"} {
          set found [list flop $iterm]
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
          set found [list latch $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    if {$found eq ""} {
      flow_fail "scan chain $index breaks after [llength $elements] elements"
    }
    lassign $found kind item
    if {$kind eq "end"} {
      return [list $elements $item]
    }
    lappend elements [list $kind $item]
    set inst [$item getInst]
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  flow_fail "scan chain $index does not end"
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cheapest place for a flop between two consecutive flops of its clock,
# in a chain no longer than the limit and not yet used
proc eco_best_link {flop chains lengths limit used} {
  set clock [eco_clock_port [$flop findITerm CLK]]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] > $limit || $index in $used} {
      continue
    }
    set elements [lindex $chains $index 0]
    for {set position 0} {$position + 1 < [llength $elements]} {incr position} {
      lassign [lindex $elements $position] kind item
      lassign [lindex $elements [expr {$position + 1}]] next_kind next_item
      if {$kind ne "flop" || $next_kind ne "flop"} {
        continue
      }
      set previous [$item getInst]
      set next [$next_item getInst]
      if {[eco_clock_port [$previous findITerm CLK]] ne $clock || [eco_clock_port [$next findITerm CLK]] ne $clock} {
        continue
      }
      set cost [expr {[eco_distance $previous $flop] + [eco_distance $flop $next] - [eco_distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  return $best
}

# Put a flop into a chain after the element at a position
proc eco_insert {flop chains index position} {
  set elements [lindex $chains $index 0]
  set previous [[lindex $elements $position 1] getInst]
  set receiver [lindex $elements [expr {$position + 1}] 1]
  set data_net [$receiver getNet]
  $receiver disconnect
  [$flop findITerm SI] connect $data_net
  $receiver connect [[$flop findITerm QN] getNet]
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  }
  puts "flow: [$flop getName] stitched into chain $index after [$previous getName]"
}

proc eco_trace_chains {} {
  global scan
  set chains {}
  for {set index 0} {$index < $scan(chains)} {incr index} {
    lappend chains [eco_trace_chain $index]
  }
  return $chains
}

proc eco_chain_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    set flops 0
    foreach element [lindex $chain 0] {
      if {[lindex $element 0] eq "flop"} {
        incr flops
      }
    }
    lappend lengths $flops
  }
  return $lengths
}

# Put each new flop between two flops of its clock in a chain of the
# shortest length, one flop a chain, where it adds the least wire. Where no
# such chain is left, the chain that passes from one clock to the other
# takes the flop, and gives its last flop ahead of the lockup latch to a
# chain of the shortest length, so that the chains stay within one flop.
proc eco_stitch {new_flops} {
  global scan build
  set chains [eco_trace_chains]
  set lengths [eco_chain_lengths $chains]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set used {}
  set left {}
  foreach flop $new_flops {
    set best [eco_best_link $flop $chains $lengths $shortest $used]
    if {$best eq ""} {
      lappend left $flop
      continue
    }
    lassign $best cost index position
    eco_insert $flop $chains $index $position
    lappend used $index
    set chains [eco_trace_chains]
    set lengths [eco_chain_lengths $chains]
  }

  foreach flop $left {
    # find the chain with a lockup latch ahead of flops of this clock
    set clock [eco_clock_port [$flop findITerm CLK]]
    set mixed ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set elements [lindex $chains $index 0]
      for {set position 1} {$position + 1 < [llength $elements]} {incr position} {
        if {[lindex $elements $position 0] eq "latch" && [lindex $elements [expr {$position - 1}] 0] eq "flop"
            && [eco_clock_port [[[lindex $elements [expr {$position + 1}] 1] getInst] findITerm CLK]] eq $clock} {
          set mixed [list $index $position]
        }
      }
    }
    if {$mixed eq ""} {
      flow_fail "no chain of length $shortest and no mixed chain takes [$flop getName]"
    }

    # take the flop ahead of the latch out of that chain
    lassign $mixed index position
    set elements [lindex $chains $index 0]
    set leaving_si [lindex $elements [expr {$position - 1}] 1]
    set leaving [$leaving_si getInst]
    set latch_d [lindex $elements $position 1]
    set data_net [$leaving_si getNet]
    $leaving_si disconnect
    $latch_d disconnect
    $latch_d connect $data_net
    puts "flow: [$leaving getName] leaves chain $index, whose lockup latch now follows the flop ahead of it"
    set chains [eco_trace_chains]
    set lengths [eco_chain_lengths $chains]

    # give it to a chain of the shortest length, and the new flop to the mixed chain
    set best [eco_best_link $leaving $chains $lengths $shortest [concat $used $index]]
    if {$best eq ""} {
      flow_fail "no chain of length $shortest takes [$leaving getName]"
    }
    lassign $best cost to position
    eco_insert $leaving $chains $to $position
    lappend used $to
    set chains [eco_trace_chains]
    set lengths [eco_chain_lengths $chains]
    set best [eco_best_link $flop $chains $lengths $shortest {}]
    if {$best eq "" || [lindex $best 1] != $index} {
      set best [eco_best_link $flop [lrange $chains $index $index] [lrange $lengths $index $index] $shortest {}]
      if {$best eq ""} {
        flow_fail "the mixed chain $index has no place for [$flop getName]"
      }
      lset best 1 $index
    }
    lassign $best cost to position
    eco_insert $flop $chains $to $position
    set chains [eco_trace_chains]
    set lengths [eco_chain_lengths $chains]
  }

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1} {
    flow_fail "scan chains run from $shortest to $longest flops"
  }

  # Write the chain report in the flow's form
  set file [open [file join $build reports scan_chains.txt] w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set names {}
    foreach element [lindex $chains $index 0] {
      if {[lindex $element 0] eq "flop"} {
        lappend names [[[lindex $element 1] getInst] getName]
      }
    }
    puts $file "$index [llength $names] [join $names { }]"
  }
  close $file
  puts "flow: [llength $new_flops] flops stitched, chains of $shortest to $longest flops"
}

# Count what changed against the start and write the patch's figures
proc eco_write_summary {stage places area_before area_after removed} {
  global build
  set added 0
  set resized 0
  set moved 0
  set current [eco_places]
  dict for {name state} $current {
    if {![dict exists $places $name]} {
      incr added
      continue
    }
    lassign [dict get $places $name] master location orient
    if {[lindex $state 0] ne $master} {
      incr resized
    }
    if {[lrange $state 1 2] ne [list $location $orient]} {
      incr moved
    }
  }
  set gone 0
  dict for {name state} $places {
    if {![dict exists $current $name]} {
      incr gone
    }
  }
  set path [file join $build reports ${stage}_summary.txt]
  set file [open $path w]
  puts $file [format "cells_added %d\ncells_removed %d\ncells_resized %d\ncells_moved %d" $added $gone $resized $moved]
  puts $file [format "area_before_um2 %.4f\narea_after_um2 %.4f\nnet_area_um2 %.4f" $area_before $area_after \
    [expr {$area_after - $area_before}]]
  foreach entry $removed {
    puts $file "removed [join $entry { }]"
  }
  close $file
  puts [format "flow: %s added %d cells, removed %d, resized %d, moved %d, net area %+.2f um2" \
    $stage $added $gone $resized $moved [expr {$area_after - $area_before}]]
}
