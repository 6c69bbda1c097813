# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
flow_open place_global.odb
flow_read_sdc
flow_set_rc
flow_set_dont_use

set block [flow_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net: {port NAME}, {pin ITERM} or nothing
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Input that a cell passes on: its clock pin, or its only input
proc through_pin {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      return $iterm
    }
    lappend inputs $iterm
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return $driver
    }
    set iterm [through_pin [$driver getInst]]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Net on a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master_name name location} {
  set inst [odb::dbInst_create [flow_block] [flow_find_master $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a buffer, inverter or tie cell that drives nothing, and then its
# drivers that drive nothing else, such as the tie cells behind the
# unstitched scan outputs
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      return
    }
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    } elseif {$net ne "NULL"} {
      lappend inputs $net
    }
  }
  if {[llength $inputs] > 1} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lassign [driver_of $net] kind driver
    if {$kind eq "pin" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [$driver getInst]
    }
  }
}

# Sort the flops by clock domain
set flops [flow_insts_of $scan(flop_masters)]
array set domain_flops {}
foreach clock $scan(clocks) {
  set domain_flops($clock) {}
}
set first_stages {}
foreach flop $flops {
  set clock [source_port [$flop findITerm CLK]]
  if {![info exists domain_flops($clock)]} {
    flow_fail "[$flop getName] is clocked from '$clock', not from $scan(clocks)"
  }
  lappend domain_flops($clock) $flop
  if {[source_port [$flop findITerm D]] in $scan(async_inputs)} {
    lappend first_stages $flop
  }
}
foreach clock $scan(clocks) {
  puts "flow: [llength $domain_flops($clock)] scan flops on $clock"
}
puts "flow: [llength $first_stages] synchronizer first stages"

# Cut one sequence into chains of equal length: the first domain from west
# to east, the second from east to west, so that the one chain that holds
# both joins them in the east.
proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}
set sequence {}
set direction increasing
foreach clock $scan(clocks) {
  lappend sequence {*}[lsort -command by_x -$direction $domain_flops($clock)]
  set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
}
set total [llength $sequence]
set base [expr {$total / $scan(chains)}]
set longer [expr {$total % $scan(chains)}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}
puts "flow: $total scan flops in $scan(chains) chains of $base to [expr {$base + ($longer > 0)}]"

# Order a chain's flops of one domain up the west half and down the east
# half, so that it starts and ends near the scan pins in the south
proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}
proc up_and_down {members} {
  set sorted [lsort -command by_x $members]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -command by_y -decreasing [lrange $sorted $half end]]
  return [concat $west $east]
}

# Order each chain, one domain after the other, and never end it on a
# synchronizer's first stage, whose crossing the chain would then extend
set ordered {}
foreach members $chains {
  set parts {}
  foreach clock $scan(clocks) {
    set part {}
    foreach flop $members {
      if {$flop in $domain_flops($clock)} {
        lappend part $flop
      }
    }
    if {[llength $part] > 0} {
      lappend parts [up_and_down $part]
    }
  }
  set order [concat {*}$parts]
  set first_of_last [expr {[llength $order] - [llength [lindex $parts end]]}]
  for {set last [expr {[llength $order] - 1}]} {$last > $first_of_last && [lindex $order $last] in $first_stages} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {[lindex $order end] in $first_stages} {
    flow_fail "a chain ends in synchronizer first stages only"
  }
  lappend ordered $order
}

# Give the chains to the scan pins in order of their mean x, as the pins
# run from west to east
set keyed {}
foreach order $ordered {
  set sum 0.0
  foreach flop $order {
    set sum [expr {$sum + [lindex [centre $flop] 0]}]
  }
  lappend keyed [list [expr {$sum / [llength $order]}] $order]
}
set ordered {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend ordered [lindex $entry 1]
}

# Stitch each chain from scan_in[i] through QN to SI to scan_out[i]
set chain_file [open [file join $build reports scan_chains.txt] w]
set latches 0
set index 0
foreach order $ordered {
  set in_port [$block findBTerm "$scan(in_port)\[$index\]"]
  set out_port [$block findBTerm "$scan(out_port)\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    flow_fail "no scan ports for chain $index"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan(in_port)\[$index\]"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  set previous_flop ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    # Insert a lockup latch where the chain passes from one clock to the next
    if {$previous_flop ne "" && [source_port [$previous_flop findITerm CLK]] ne [source_port [$flop findITerm CLK]]} {
      set latch [add_cell $scan(lockup_latch) "scan_lockup_${index}_$latches" [lrange [$previous_flop getLocation] 0 1]]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_q_${index}_$latches"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    $si connect $previous_net
    set previous_net [net_of [$flop findITerm QN] "scan_qn_[$flop getId]"]
    set previous_flop $flop
  }

  # Drive scan_out[i] from the last flop through a buffer
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan(out_port)\[$index\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set old [$iterm getInst]
    $iterm disconnect
    remove_unloaded $old
  }
  set buffer [add_cell $scan(output_buffer) "scan_out_buffer_$index" [lrange [$previous_flop getLocation] 0 1]]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  puts $chain_file "$index [llength $order] [join [lmap flop $order {$flop getName}] { }]"
  incr index
}
close $chain_file
puts "flow: $index chains stitched, $latches lockup latches"

# Build a buffer tree for scan_en by location, at most the set fanout on
# each net. Repair buffers the enable for load only, and not at all where
# it is under case analysis.
proc sink_groups {sinks fanout} {
  set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
  set strips [expr {int(ceil(sqrt($groups)))}]
  set by_x [lsort -integer -index 1 $sinks]
  set per_strip [expr {int(ceil([llength $by_x] / double($strips)))}]
  set result {}
  for {set first 0} {$first < [llength $by_x]} {incr first $per_strip} {
    set strip [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_strip - 1}]]]
    set per_group [expr {int(ceil([llength $strip] / ceil([llength $strip] / double($fanout))))}]
    for {set start 0} {$start < [llength $strip]} {incr start $per_group} {
      lappend result [lrange $strip $start [expr {$start + $per_group - 1}]]
    }
  }
  return $result
}

proc buffer_tree {net fanout cell} {
  global tree_buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $fanout} {
    return
  }
  foreach group [sink_groups $sinks $fanout] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name "scan_en_buffer_$tree_buffers"
    set buffer [add_cell $cell $name [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
    set branch [odb::dbNet_create [flow_block] "scan_en_branch_$tree_buffers"]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    incr tree_buffers
  }
  buffer_tree $net $fanout $cell
}

# Walk the enable's nets from the port, through any buffers that repair
# has put in, and split each net that drives too many pins
set tree_buffers 0
set nets [list [[$block findBTerm $scan(enable_port)] getNet]]
set enable_pins 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  buffer_tree $net $scan(enable_fanout) $scan(enable_buffer)
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set output $other
      }
    }
    if {[through_pin $inst] eq $iterm && $output ne "" && [$output getNet] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      lappend nets [$output getNet]
    } else {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "flow: $enable_pins pins on $scan(enable_port), $tree_buffers buffers added, fanout at most $widest"

# Legalize the added cells and the rest
detailed_placement
check_placement

global_connect
flow_check_supplies
flow_check_constrained
flow_save scan_stitch.odb
flow_write_def vertexer_gpl.def
write_verilog [file join $build vertexer_gpl.v]
