# Clock skew and insertion report

source [file join [file dirname [info script]] .. flow back_end.tcl]

set corner [string tolower $::env(CLOCK_REPORT_CORNER)]
set checkpoint [expr {[info exists ::env(CLOCK_REPORT_CHECKPOINT)] ? $::env(CLOCK_REPORT_CHECKPOINT) : "finish.odb"}]
set limit [expr {[info exists ::env(CLOCK_REPORT_LIMIT)] && $::env(CLOCK_REPORT_LIMIT) ne "" ? $::env(CLOCK_REPORT_LIMIT) : $clock_report(limit)}]
set table_dir [file join $build reports clocks]
file mkdir $table_dir
if {![info exists corners($corner)]} {
  flow_fail "no corner $corner, only [lsort [array names corners -regexp {^..$}]]"
}

# Open the design at one corner
# Each corner gets a session of its own, as at sign-off, so that no clock
# latency mixes two corners.
flow_open_corners $checkpoint [list $corner]
flow_set_estimate

# Extract the routed wires, or estimate from placement before routing
# The estimate needs the clocks, so the constraints are read ahead of it.
set routed 0
foreach net [[flow_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
  puts "clocks: parasitics extracted from the routed wires"
  flow_read_sdc_after_tree
} else {
  flow_read_sdc_after_tree
  estimate_parasitics -placement
  puts "clocks: parasitics estimated from the placement"
}

# Measure each clock's registers
set rows {}
set all {}
foreach clock {clk axi_clk} {
  set latencies [flow_register_latencies $clock $corner]
  if {[dict size $latencies] == 0} {
    flow_fail "no register of $clock has a propagated clock at $corner"
  }
  set values [dict values $latencies]
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend rows [list $corner $clock [llength $values] $low [flow_mean $values] $high [expr {$high - $low}]]
  set sorted [lsort -real -stride 2 -index 1 $latencies]
  puts [format "clocks: %s at %s, earliest %s (%.1f ps), latest %s (%.1f ps)" $clock $corner \
    [lindex $sorted 0] $low [lindex $sorted end-1] $high]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
lappend rows [list $corner both [llength $all] $low [flow_mean $all] $high [expr {$high - $low}]]

# Measure the macros against the registers of clk
set macro_times {}
foreach inst [flow_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double $early]} {
      lappend macro_times [expr {($early + $late) / 2.0}]
    }
  }
}
if {[llength $macro_times] > 0} {
  puts [format "clocks: %d macro clock pins at %s from %.1f to %.1f ps, %.1f ps from the mean of clk" \
    [llength $macro_times] $corner [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
    [expr {[flow_mean $macro_times] - [lindex $rows 0 4]}]]
}

# Nets of a clock from its port through buffers, inverters and clock gates,
# as {net kind}, where a leaf drives register or macro clock pins only
proc clock_tree_nets {port_name} {
  set found {}
  set queue [list [[[flow_block] findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set leaf 0
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    lappend found [list $net [expr {$leaf ? "leaf" : "trunk"}]]
  }
  return $found
}

# Length of a routed net's wires on each layer, in database units
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $long
  }
  return $lengths
}

# Print the layers that the routed clock nets take, trunks and leaves apart
if {$routed} {
  foreach clock {clk axi_clk} {
    array unset lengths
    foreach kind {trunk leaf} {
      set net_count($kind) 0
      set ruled($kind) 0
    }
    foreach entry [clock_tree_nets $clock] {
      lassign $entry net kind
      incr net_count($kind)
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled($kind)
      }
      dict for {layer length} [wire_lengths $net] {
        if {![info exists lengths($kind,$layer)]} {
          set lengths($kind,$layer) 0
        }
        incr lengths($kind,$layer) $length
      }
    }
    foreach kind {trunk leaf} {
      set total 0
      foreach key [array names lengths $kind,*] {
        incr total $lengths($key)
      }
      set shares {}
      foreach key [lsort [array names lengths $kind,*]] {
        lappend shares [format "%s %.0f%%" [lindex [split $key ,] 1] [expr {100.0 * $lengths($key) / max($total, 1)}]]
      }
      puts [format "clocks: %s %s nets %d (%d with a rule), %.0f um routed: %s" $clock $kind \
        $net_count($kind) $ruled($kind) [flow_um $total] [join $shares ", "]]
    }
  }
}

# Keep this corner's rows beside those of the others
set file [open [file join $table_dir $corner.tsv] w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# Print every corner measured so far, and keep the table for make
set table [format "%-6s %-8s %9s %9s %9s %9s %9s" corner clock registers "min ps" "mean ps" "max ps" "skew ps"]
foreach name {ss tt ff} {
  set path [file join $table_dir $name.tsv]
  if {![file exists $path]} {
    continue
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] row_corner clock count low mean high skew
    append table \n [format "%-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f" [string toupper $row_corner] $clock $count $low $mean $high $skew]
  }
  close $file
}
puts \n$table\n
set file [open [file join $table_dir table.txt] w]
puts $file $table
close $file

# Hold the skew within each clock and across both to the limit
set faults 0
foreach row $rows {
  lassign $row row_corner clock count low mean high skew
  if {$skew > $limit} {
    puts [format "clocks: FAIL %s skew %.1f ps at %s exceeds %.1f ps" $clock $skew [string toupper $corner] $limit]
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}
puts [format "clocks: skew within %.1f ps at %s" $limit [string toupper $corner]]
