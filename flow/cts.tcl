# Clock trees

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners place_detail.odb
flow_read_sdc
flow_set_derates
flow_set_estimate
flow_set_dont_use
flow_set_routing_layers

set block [flow_block]
set cells_placed [flow_count_cells]

# Take the macros' clock pins off the clocks
# The tree builder would give them a tree of their own, which clocks them far
# from the registers. They are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [flow_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "flow: [llength $macro_clock_pins] macro clock pins taken off for the tree"

# Build both trees
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -max_skew $cts(max_skew) -apply_ndr none
report_cts -out_file [file join $build reports cts.rpt]

# Nets of a clock from its port through buffers and inverters, as
# {net leaf}, where a leaf drives clock pins and no buffer
proc tree_nets {port_name} {
  set found {}
  set queue [list [[[flow_block] findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        incr buffers
      } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        incr sinks
      }
    }
    lappend found [list $net [expr {$sinks > 0 && $buffers == 0}]]
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of a pin's rising clock edge at SS, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] && [string is double $early]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Tree nets with a pin within reach of a point, as {error net x y}, the
# nearest pin's place and the error that a buffer of the given delay
# leaves against the target, best first
proc taps_near {candidates x y delay target {reach ""}} {
  global cts
  if {$reach eq ""} {
    set reach $cts(macro_reach)
  }
  set found {}
  foreach entry $candidates {
    lassign $entry net arrival points
    set distance ""
    foreach {tap_x tap_y} $points {
      set here [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set nearest [list $tap_x $tap_y]
      }
    }
    if {$distance <= [flow_dbu_of $reach]} {
      lappend found [list [expr {abs($arrival + $delay - $target)}] $net {*}$nearest]
    }
  }
  return [lsort -real -index 0 $found]
}

# Hang each macro on the register tree through a buffer of its own
# The macros are clocked ahead of the registers by a set advance, which
# gives their inputs hold time and their read data more of the cycle. The
# tap is the net of the core tree near the macro whose arrival fits best.
# The buffer stands at the tap and drives the wire to the macro, which
# keeps that wire's load off the registers on the tap.
estimate_parasitics -placement
set register_mean [flow_mean [dict values [flow_register_latencies clk ss]]]
set target [expr {$register_mean - $cts(macro_advance)}]
set candidates {}
foreach entry [tree_nets clk] {
  set net [lindex $entry 0]
  set load [first_load $net]
  if {[driver_inst $net] eq "" || $load eq ""} {
    continue
  }
  set arrival [rise_arrival $load]
  if {$arrival eq ""} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points {*}[centre_of [$iterm getBBox]]
  }
  lappend candidates [list $net $arrival $points]
}
puts [format "flow: registers of clk at %.1f ps at SS, macros aimed at %.1f ps, %d tree nets to tap" \
  $register_mean $target [llength $candidates]]

# Try the taps that fit best for each macro, and keep the one whose
# timed arrival comes nearest to the target
set macro_buffers 0
foreach inst [flow_macros] {
  set clock_iterms {}
  foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    if {[$iterm getInst] eq $inst} {
      lappend clock_iterms $iterm
    }
  }
  if {[llength $clock_iterms] == 0} {
    continue
  }
  lassign [centre_of [[lindex $clock_iterms 0] getBBox]] pin_x pin_y
  set taps [lrange [taps_near $candidates $pin_x $pin_y $cts(macro_buffer_delay) $target] 0 [expr {$cts(macro_tries) - 1}]]
  if {[llength $taps] == 0} {
    flow_fail "no clock net within $cts(macro_reach) um of [$inst getName]"
  }
  lassign [lindex $taps 0] error tap tap_x tap_y
  set pin_names {}
  foreach iterm $clock_iterms {
    $iterm connect $tap
    lappend pin_names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set name macro_clock_$macro_buffers
  insert_buffer -buffer_cell $cts(macro_buffer) -load_pins [get_pins $pin_names] \
    -location [list [flow_um $tap_x] [flow_um $tap_y]] -buffer_name $name -net_name $name
  set buffer [[[flow_block] findITerm [lindex $pin_names 0]] getNet]
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
      break
    }
  }
  set input [$buffer findITerm A]

  # Try the buffer at the tap and in front of the macro's pin edge
  set box [$inst getBBox]
  set offset [flow_dbu_of [expr {[lindex $macros(halo) 0] + 1.0}]]
  set front_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
  set choices {}
  foreach tap_entry $taps {
    lassign $tap_entry error tap tap_x tap_y
    lappend choices [list $tap $tap_x $tap_y] [list $tap $front_x $pin_y]
  }
  set best ""
  foreach choice [concat $choices [list ""]] {
    if {$choice eq ""} {
      set choice [lrange $best 1 end]
    }
    lassign $choice tap buffer_x buffer_y
    if {[$input getNet] ne $tap} {
      $input disconnect
      $input connect $tap
    }
    $buffer setLocation $buffer_x $buffer_y
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins [lindex $pin_names 0]]]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error {*}$choice]
    }
  }
  puts [format "flow: %s clocked at %.1f ps at SS from %s" [$inst getName] $arrival [[lindex $best 1] getName]]
  incr macro_buffers
}
detailed_placement
puts "flow: $macro_buffers macro clock buffers"

# Registers on port paths, as {clock pin} by clock pin name
# Scan ports are left out, as the functional mode holds them.
proc port_registers {} {
  global macros scan
  set ends {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk axi_clk} && ![string match scan_* $name]} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  set cells {}
  foreach name [dict keys $ends] {
    dict set cells [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  set found {}
  foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $cells [get_full_name $cell]] && ![string match $scan(clock_gates) $master]
          && $master ni $macros(masters)} {
        dict set found [get_full_name $pin] [list $clock $pin]
      }
    }
  }
  return $found
}

# Arrival of each port register at SS against its clock's register mean,
# with a line on the worst of each clock
proc port_register_offsets {registers stage} {
  set means {}
  foreach clock {clk axi_clk} {
    dict set means $clock [flow_mean [dict values [flow_register_latencies $clock ss]]]
  }
  set offsets {}
  foreach clock {clk axi_clk} {
    set worst {0 ""}
    set count 0
    dict for {name entry} $registers {
      lassign $entry pin_clock pin
      if {$pin_clock ne $clock} {
        continue
      }
      set arrival [rise_arrival $pin]
      set offset [expr {$arrival - [dict get $means $clock]}]
      dict set offsets $name [list $clock $arrival $offset]
      incr count
      if {abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $name]
      }
    }
    puts [format "flow: %s %d port registers of %s, mean %.1f ps at SS, worst %+.1f ps at %s" $stage $count \
      $clock [dict get $means $clock] {*}$worst]
  }
  return $offsets
}

proc mean_of_pins {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [flow_mean $arrivals]
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  global macros scan
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $macros(masters)} {
        return ""
      }
      if {[string match BUF* $master] || [string match $scan(clock_gates) $master]} {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" || [string match BUF* $master]} {
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        lappend pins [get_pins "[$inst getName]/[$mterm getName]"]
      }
    }
  }
  return $pins
}

# Leaf nets of a clock's ungated trunk that clock at most a given number
# of registers, directly or through clock gates, as {net driver pins}
proc trunk_leaves {clock most} {
  set found {}
  foreach entry [tree_nets $clock] {
    lassign $entry net leaf
    set driver [driver_inst $net]
    if {!$leaf || $driver eq ""} {
      continue
    }
    set pins [registers_below $net]
    if {[llength $pins] > 0 && [llength $pins] <= $most} {
      lappend found [list $net $driver $pins]
    }
  }
  return $found
}

# Nets of a clock's ungated trunk that drive buffers, as {net arrival
# points}, with the arrival at SS and the places of their pins
proc trunk_nets {clock} {
  set found {}
  foreach entry [tree_nets $clock] {
    lassign $entry net leaf
    set load [first_load $net]
    if {$leaf || [driver_inst $net] eq "" || $load eq ""} {
      continue
    }
    set arrival [rise_arrival $load]
    if {$arrival eq ""} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points {*}[centre_of [$iterm getBBox]]
    }
    lappend found [list $net $arrival $points]
  }
  return $found
}

# Take out tree buffers that drive nothing, from a net up its chain
proc remove_idle_chain {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $removed
}

# Feed the trunk registers from the net that fits the mean
# The tree builder gives registers left on the ungated trunk delay chains
# of their own, to meet the registers behind the unit clock gates. The
# macro buffers are tapped from those chains, as no other ungated net
# arrives late enough, and their load delays every later stage, which
# left the reset synchronizer 45 ps behind the mean at SS. Each trunk leaf
# buffer whose registers miss the mean by more than the tolerance (ps) is
# therefore fed again from the trunk net within reach (um) whose timed
# arrival brings them nearest, and the chain stages left idle are removed.
set trunk_tolerance 5
set trunk_reach 50
set trunk_tries 8
set trunk_registers 64
set port_clock_pins [port_registers]
estimate_parasitics -placement
set port_before [port_register_offsets $port_clock_pins trunk_built]
set moved_leaves 0
set idle_buffers 0
foreach clock {clk axi_clk} {
  set target [flow_mean [dict values [flow_register_latencies $clock ss]]]
  foreach entry [trunk_leaves $clock $trunk_registers] {
    lassign $entry leaf_net driver clock_pins
    set arrival [mean_of_pins $clock_pins]
    if {abs($arrival - $target) <= $trunk_tolerance} {
      continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    set delay [expr {$arrival - [rise_arrival [get_pins "[$driver getName]/A"]]}]
    lassign [centre_of [$driver getBBox]] x y
    set candidates [trunk_nets $clock]
    set best [list [expr {abs($arrival - $target)}] $feed $arrival]
    foreach tap [lrange [taps_near $candidates $x $y $delay $target $trunk_reach] 0 [expr {$trunk_tries - 1}]] {
      set net [lindex $tap 1]
      if {$net eq $feed} {
        continue
      }
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set here [mean_of_pins $clock_pins]
      if {abs($here - $target) < [lindex $best 0]} {
        set best [list [expr {abs($here - $target)}] $net $here]
      }
    }
    lassign $best error net here
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    if {$net ne $feed} {
      incr idle_buffers [remove_idle_chain $feed]
      incr moved_leaves
    }
    estimate_parasitics -placement
    puts [format "flow: %s trunk leaf %s, %d registers from %.1f to %.1f ps at SS (mean %.1f), fed from %s" \
      $clock [$leaf_net getName] [llength $clock_pins] $arrival $here $target [$net getName]]
  }
}
puts "flow: $moved_leaves trunk leaves fed again, $idle_buffers idle chain buffers removed"
set port_after [port_register_offsets $port_clock_pins trunk_fed]

# Write each port register's arrival before and after
set file [open [file join $build reports port_registers.rpt] w]
puts $file [format "%-60s %-8s %10s %10s %10s %10s" register clock "before ps" offset "after ps" offset]
dict for {name entry} $port_before {
  lassign $entry clock before offset_before
  lassign [dict get $port_after $name] clock after offset_after
  puts $file [format "%-60s %-8s %10.1f %+10.1f %10.1f %+10.1f" $name $clock $before $offset_before $after $offset_after]
}
close $file

# Balance the trees to each other at SS
# Registers of clk and axi_clk exchange data every cycle, so delay buffers
# go in at the root of the earlier tree while its lag is more than half
# the delay that one buffer adds.
proc mean_arrival {clock} {
  return [flow_mean [dict values [flow_register_latencies $clock ss]]]
}
set clk_mean [mean_arrival clk]
set axi_mean [mean_arrival axi_clk]
set early [expr {$clk_mean < $axi_mean ? "clk" : "axi_clk"}]
set late_mean [expr {max($clk_mean, $axi_mean)}]
set gap [expr {abs($clk_mean - $axi_mean)}]
puts [format "flow: %s is %.1f ps ahead at SS" $early $gap]
set step 0.0
set balance_buffers 0
while {$gap > $cts(balance_tolerance) && $gap > $step / 2.0} {
  if {$balance_buffers >= $cts(balance_limit)} {
    flow_fail [format "the trees are still %.1f ps apart after %d buffers" $gap $balance_buffers]
  }
  set root [[$block findBTerm $early] getNet]
  set name "clock_balance_$balance_buffers"
  set last [insert_buffer -buffer_cell $cts(balance_buffer) -net [$root getName] -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  incr balance_buffers
  set next [expr {$late_mean - [mean_arrival $early]}]
  set step [expr {$gap - $next}]
  set gap $next
}

# Size the last balance buffer to the remaining gap
if {$balance_buffers > 0} {
  set best [list [expr {abs($gap)}] [[$last getMaster] getName]]
  foreach master [concat $cts(balance_sizes) [list ""]] {
    if {$master eq ""} {
      set master [lindex $best 1]
    }
    $last swapMaster [flow_find_master $master]
    estimate_parasitics -placement
    set gap [expr {$late_mean - [mean_arrival $early]}]
    if {abs($gap) < [lindex $best 0]} {
      set best [list [expr {abs($gap)}] $master]
    }
  }
}
puts [format "flow: %d balance buffers on %s, the trees %.1f ps apart at SS" $balance_buffers $early $gap]
detailed_placement

# Worst slack into and out of the macros
proc report_macro_slack {stage} {
  set cells [get_cells [lmap inst [flow_macros] {$inst getName}]]
  set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set setup_in [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
  set hold_in [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  set setup_out [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
  puts [format "flow: %s macro inputs setup %.1f ps, hold %.1f ps, macro outputs setup %.1f ps" \
    $stage $setup_in $hold_in $setup_out]
}

# Time the ports from the tree
flow_read_sdc_after_tree
estimate_parasitics -placement
flow_report_corners cts_built
report_macro_slack cts_built

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $repair(setup_margin)
set cells_before_hold [flow_count_cells]
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent)
set hold_buffers [expr {[flow_count_cells] - $cells_before_hold}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Give the trunks double spacing
# A trunk net drives buffers only. The rule keeps its neighbours at twice
# the distance, which halves its coupling and the difference that crosstalk
# makes between the two trees.
create_ndr -name $cts(trunk_rule) -spacing $cts(trunk_spacing) -width *1
set trunks 0
foreach clock {clk axi_clk} {
  foreach entry [tree_nets $clock] {
    lassign $entry net leaf
    if {!$leaf && [driver_inst $net] ne ""} {
      assign_ndr -ndr $cts(trunk_rule) -net [$net getName]
      incr trunks
    }
  }
}
puts "flow: $trunks trunk nets get rule $cts(trunk_rule)"

# Sum up
foreach clock {clk axi_clk} {
  foreach corner $corners(names) {
    set values [dict values [flow_register_latencies $clock $corner]]
    puts [format "flow: %s at %s: insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [flow_mean $values]]
  }
}
set cells [flow_count_cells]
puts "flow: $cells cells, [expr {$cells - $cells_placed}] added, $hold_buffers of them for hold"
flow_report_corners cts
report_macro_slack cts

global_connect
flow_check_supplies
flow_check_constrained_after_tree
flow_save cts.odb
