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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the memories' clocks off the tree
# The tree builder would give them a tree of their own, which clocks them far
# from the registers. They get a branch of their own once the tree stands.
# Where a memory has its own clock gate, the gate's clock pin comes off and
# the macro stays on the gate's output. Otherwise the macro's pins come off.
set macro_clock_pins {}
set memory_gates {}
foreach inst [flow_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver ne "" && [string match $scan(clock_gates) [[$driver getMaster] getName]]} {
      dict set memory_gates [$inst getName] $driver
    } else {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
foreach gate [lsort -unique [dict values $memory_gates]] {
  [$gate findITerm CLK] disconnect
}
puts "flow: [llength $macro_clock_pins] macro clock pins and [llength [lsort -unique [dict values $memory_gates]]] memory clock gates taken off for the tree"

# Build both trees
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -max_skew $cts(max_skew) -apply_ndr none
report_cts -out_file [file join $build reports cts.rpt]

# Arrival of a pin's rising clock edge at a corner, midway between early and late
proc rise_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] && [string is double $early]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# First register clock pin below a tree buffer, through buffers and gates
proc register_below {inst} {
  set net [[$inst findITerm Y] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[string match $::scan(clock_gates) $master] && [$mterm getName] eq "CLK"} {
        set next [[$load findITerm GCLK] getNet]
      } elseif {[$mterm getName] eq "CLK" && ![[$load getMaster] isBlock]} {
        return [get_pins "[$load getName]/CLK"]
      }
    }
    set net $next
  }
  return ""
}

# Size the tree's large buffers down where the delay stays
# The tree builder puts its largest buffer at the root of every gated
# branch, where it drives a few buffers. A smaller one there mostly keeps
# the delay, as the gate in front of it sees less load, and saves power on
# every cycle that the gate opens. Each large buffer takes the smallest
# size that moves a register below it by no more than the tolerance at SS
# and at FF, so that the balance of the tree is kept.
estimate_parasitics -placement
set resized {}
foreach inst [[flow_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $cts(resize_from) || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sink [register_below $inst]
  if {$sink eq ""} {
    continue
  }
  set before_ss [rise_arrival_at $sink ss]
  set before_ff [rise_arrival_at $sink ff]
  foreach candidate $cts(resize_to) {
    $inst swapMaster [flow_find_master $candidate]
    if {abs([rise_arrival_at $sink ss] - $before_ss) <= [lindex $cts(resize_tolerance) 0]
        && abs([rise_arrival_at $sink ff] - $before_ff) <= [lindex $cts(resize_tolerance) 1]} {
      dict incr resized "$master to $candidate"
      break
    }
    $inst swapMaster [flow_find_master $master]
  }
}
dict for {change count} $resized {
  puts "flow: $count tree buffers sized from $change"
}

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
proc taps_near {candidates x y delay target reach} {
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

# Hang the macros on a branch of their own
# The macros are clocked ahead of the registers by a set advance, which
# gives their inputs hold time and their read data more of the cycle. Tapped
# from the register tree, they could only use the trunk registers' delay
# chains, and the wire to them made those registers late. The branch starts
# with one buffer on the clock port's net beside the root buffer, so only
# that input loads the register tree.
estimate_parasitics -placement
set register_mean [flow_mean [dict values [flow_register_latencies clk ss]]]
set target [expr {$register_mean - $cts(macro_advance)}]
set root_net [[$block findBTerm clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    set root_buffer [$iterm getInst]
  }
}
lassign [centre_of [$root_buffer getBBox]] root_x root_y

puts [format "flow: registers of clk at %.1f ps at SS, macros aimed at %.1f ps, branch from %s" \
  $register_mean $target [$root_net getName]]

# Put a buffer of a master in front of load pins at x and y (dbu), and
# return its input pin. The tool may add a number to the name asked for.
proc branch_buffer {master loads x y name} {
  if {[llength $loads] == 0} {
    flow_fail "no loads for the clock buffer $name"
  }
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [flow_um $x] [flow_um $y]] -buffer_name $name -net_name $name]
  return [get_pins "[$buffer getName]/A"]
}

# Run repeaters from a point to load pins, evenly along the way, so that no
# stage drives more than the repeater distance of wire, and return the
# input pin of the first
proc repeater_line {loads from_x from_y to_x to_y name} {
  global cts
  set distance [flow_um [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set stages [expr {max(1, int(ceil($distance / $cts(macro_repeater_distance))))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
    set loads [branch_buffer $cts(macro_repeater) $loads $x $y ${name}_$stage]
  }
  return [list $loads $distance $stages]
}

# Put a buffer in front of each macro's pin edge
# A memory gate moves beside the root buffer, so that it stops the whole
# line to its macro, and drives that line. Otherwise the front buffer is
# hung on the clock and its column's line runs from the root.
set groups {}
set macro_pins {}
set macro_buffers 0
set gate_lines 0
foreach inst [flow_macros] {
  set pin_names {}
  set gate ""
  if {[dict exists $memory_gates [$inst getName]]} {
    set gate [dict get $memory_gates [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $gate ne ""} {
      lappend pin_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    if {[$iterm getInst] eq $inst} {
      $iterm connect $root_net
      lappend pin_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $pin_names] == 0} {
    continue
  }
  lassign [centre_of [[[flow_block] findITerm [lindex $pin_names 0]] getBBox]] pin_x pin_y
  set box [$inst getBBox]
  set offset [flow_dbu_of [expr {[lindex $macros(halo) 0] + 1.0}]]
  set front_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
  set input [branch_buffer $cts(macro_buffer) [get_pins $pin_names] $front_x $pin_y macro_clock_$macro_buffers]
  if {$gate ne ""} {
    if {$cts(memory_gate_place) eq "root"} {
      $gate setLocation $root_x $root_y
      lassign [repeater_line $input $root_x $root_y $front_x $pin_y macro_line_$macro_buffers] input distance stages
      incr gate_lines
    } else {
      $gate setLocation [expr {round($front_x)}] [expr {round($pin_y)}]
    }
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    $clock_pin connect $root_net
    set input [get_pins "[$gate getName]/CLK"]
  }
  # A line of its own is delayed on its own, a shared column as one
  set at_root [expr {$gate ne "" && $cts(memory_gate_place) eq "root"}]
  dict lappend groups [expr {$at_root ? [$inst getName] : $front_x}] [list $input $pin_y $at_root $pin_names]
  lappend macro_pins {*}$pin_names
  incr macro_buffers
}
puts "flow: $macro_buffers macro clock buffers in [dict size $groups] groups, $gate_lines behind memory gates at the root"

# Run repeaters from the root to each column
# A macro whose gate stands at the root has its own line already.
set heads {}
set group_pins {}
set column 0
dict for {key entries} $groups {
  set column_loads {}
  set pin_names {}
  set ys {}
  set at_root 1
  foreach entry $entries {
    lassign $entry input pin_y gated names
    lappend column_loads {*}$input
    lappend ys $pin_y
    lappend pin_names {*}$names
    set at_root [expr {$at_root && $gated}]
  }
  dict set group_pins $column $pin_names
  if {$at_root} {
    dict set heads $column [lsort -unique $column_loads]
    puts [format "flow: macro group %d, %s behind its gate at the root" $column $key]
  } else {
    lassign [repeater_line $column_loads $root_x $root_y $key [flow_mean $ys] macro_branch_${column}] head distance stages
    dict set heads $column $head
    puts [format "flow: macro column %d, %d macros %.0f um from the root, %d repeaters" \
      $column [llength $entries] $distance $stages]
  }
  incr column
}

# Delay the branch at the root
# A shared chain brings the latest column to the target, then each column
# that is still early gets delay buffers of its own.
proc mean_of_pin_names {names} {
  return [flow_mean [lmap name $names {rise_arrival [get_pins $name]}]]
}

proc delay_until {head pin_names target prefix} {
  global cts root_x root_y
  set count 0
  set step 0.0
  estimate_parasitics -placement
  set gap [expr {$target - [mean_of_pin_names $pin_names]}]
  set start $gap
  while {$gap > $cts(balance_tolerance) / 2.0 && $gap > $step / 2.0} {
    if {$count >= $cts(macro_delay_limit)} {
      flow_fail [format "%s still %.1f ps early after %d delay buffers, from %.1f ps" $prefix $gap $count $start]
    }
    set head [branch_buffer $cts(balance_buffer) $head $root_x $root_y ${prefix}_$count]
    estimate_parasitics -placement
    incr count
    set next [expr {$target - [mean_of_pin_names $pin_names]}]
    set step [expr {$gap - $next}]
    set gap $next
  }

  # Size the last delay buffer to what remains
  if {$count > 0} {
    set last [[flow_block] findInst [get_full_name [get_cells -of_objects $head]]]
    set best [list [expr {abs($gap)}] [[$last getMaster] getName]]
    foreach master [concat $cts(balance_sizes) [list ""]] {
      if {$master eq ""} {
        set master [lindex $best 1]
      }
      $last swapMaster [flow_find_master $master]
      estimate_parasitics -placement
      set gap [expr {$target - [mean_of_pin_names $pin_names]}]
      if {abs($gap) < [lindex $best 0]} {
        set best [list [expr {abs($gap)}] $master]
      }
    }
  }
  return [list $count $gap]
}

estimate_parasitics -placement
set latest ""
dict for {column pin_names} $group_pins {
  set arrival [mean_of_pin_names $pin_names]
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $column $arrival]
  }
}
set head [branch_buffer $cts(macro_root_buffer) [concat {*}[dict values $heads]] $root_x $root_y macro_branch_root]
lassign [delay_until $head [dict get $group_pins [lindex $latest 0]] $target macro_delay] count gap
puts [format "flow: %d shared delay buffers, macro column %d %.1f ps from the target at SS" $count [lindex $latest 0] $gap]
dict for {column head} $heads {
  lassign [delay_until $head [dict get $group_pins $column] $target macro_delay_$column] count gap
  puts [format "flow: macro column %d, %d delay buffers, %.1f ps from the target at SS" $column $count $gap]
}

detailed_placement
estimate_parasitics -placement
set macro_arrivals [lmap name $macro_pins {rise_arrival [get_pins $name]}]
puts [format "flow: %d macro clock pins from %.1f to %.1f ps at SS, target %.1f ps" [llength $macro_pins] \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] $target]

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
# of registers, directly or through clock gates, or whose only load is one
# clock gate, as {net driver pins}
proc trunk_leaves {clock most} {
  global scan
  set found {}
  foreach entry [tree_nets $clock] {
    lassign $entry net leaf
    set driver [driver_inst $net]
    if {!$leaf || $driver eq ""} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] $driver]
    set gate_only [expr {[llength $loads] == 1 && [string match $scan(clock_gates) [[[lindex $loads 0] getMaster] getName]]}]
    set pins [registers_below $net]
    if {[llength $pins] > 0 && ([llength $pins] <= $most || $gate_only)} {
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
    if {$leaf || [driver_inst $net] eq "" || $load eq "" || [string match macro_* [$net getName]]} {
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
# of their own, to meet the registers behind the unit clock gates, and
# some of them miss the mean. Each trunk leaf buffer whose registers miss
# it by more than the tolerance (ps) is fed again from the trunk net within
# reach (um) whose timed arrival brings them nearest, and the chain stages
# left idle are removed. A leaf buffer that drives one clock gate alone
# counts whatever the registers behind the gate.
set trunk_tolerance 5
set trunk_reach 50
set trunk_tries 8
set trunk_registers 64
set port_clock_pins [port_registers]
estimate_parasitics -placement
set port_before [port_register_offsets $port_clock_pins trunk_built]
set moved_leaves 0
set idle_buffers 0

# Every few registers of a list, evenly spread
proc sample_pins {pins most} {
  set step [expr {max(1, [llength $pins] / $most)}]
  set found {}
  for {set index 0} {$index < [llength $pins] && [llength $found] < $most} {incr index $step} {
    lappend found [lindex $pins $index]
  }
  return $found
}

# Sum over trunk leaves of what their registers miss the target by,
# beyond the tolerance
# A move is judged by every trunk leaf of the clock, since the leaf
# buffer's input and wire also load the other leaves on its new net.
proc leaf_excess {samples target tolerance} {
  set total 0.0
  foreach pins $samples {
    set total [expr {$total + max(0.0, abs([mean_of_pins $pins] - $target) - $tolerance)}]
  }
  return $total
}

foreach clock {clk axi_clk} {
  set target [flow_mean [dict values [flow_register_latencies $clock ss]]]
  set leaves [trunk_leaves $clock $trunk_registers]
  set samples [lmap entry $leaves {sample_pins [lindex $entry 2] 8}]
  foreach entry $leaves {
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
    set best [list [leaf_excess $samples $target $trunk_tolerance] $feed $arrival]
    foreach tap [lrange [taps_near $candidates $x $y $delay $target $trunk_reach] 0 [expr {$trunk_tries - 1}]] {
      set net [lindex $tap 1]
      if {$net eq $feed} {
        continue
      }
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set error [leaf_excess $samples $target $trunk_tolerance]
      if {$error < [lindex $best 0]} {
        set best [list $error $net [mean_of_pins $clock_pins]]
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

  # The memory gates' enables reach the root from the memories' own logic
  global memory_gates
  set gates [lsort -unique [lmap gate [dict values $memory_gates] {$gate getName}]]
  if {[llength $gates] > 0} {
    set enables [lmap name $gates {get_pins "$name/ENA"}]
    puts [format "flow: %s memory gate enables setup %.1f ps, hold %.1f ps" $stage \
      [tcl::mathfunc::min {*}[lmap pin $enables {get_property $pin slack_max}]] \
      [tcl::mathfunc::min {*}[lmap pin $enables {get_property $pin slack_min}]]]
  }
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
