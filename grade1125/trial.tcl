# Grade trial on release 1.2's layout

source [file join [file dirname [info script]] common.tcl]
grade_open start.def $::env(GRADE_SPEF)
grade_report trial
set summary [open [file join $build reports trial.txt] w]

# Sum up the failing endpoints of each class
proc trial_classes {ends} {
  set classes [dict create]
  foreach end $ends {
    set class [dict get $end class]
    set slack [dict get $end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack 0.0 [dict get $end endpoint]]
    }
    lassign [dict get $classes $class] count worst total endpoint
    if {$slack < $worst} {
      set worst $slack
      set endpoint [dict get $end endpoint]
    }
    dict set classes $class [list [incr count] $worst [expr {$total + $slack}] $endpoint]
  }
  return $classes
}

proc trial_write {summary title classes} {
  puts $summary "\n$title"
  puts $summary [format "%-44s %6s %9s %10s  %s" class ends "WNS ps" "TNS ps" "worst endpoint"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst total endpoint
    puts $summary [format "%-44s %6d %9.1f %10.1f  %s" $class $count $worst $total $endpoint]
  }
}

# Class the endpoints that miss setup at SS
set failing [grade_ends max 0]
set classes [trial_classes $failing]
trial_write $summary "Failing endpoints at SS, release 1.2 as built" $classes
puts "flow: [llength $failing] endpoints miss setup at SS in [dict size $classes] classes"

# Write the worst path of each class
set paths [file join $build reports trial_paths.rpt]
file delete $paths
dict for {class entry} $classes {
  set endpoint [lindex $entry 3]
  set file [open $paths a]
  puts $file "Class $class"
  close $file
  report_checks -path_delay max -scenes ss -to [get_pins $endpoint] -format full_clock_expanded -digits 1 >> $paths
}

# Gather the cells that a swap could speed up on every failing path
set cells [dict create]
foreach end $failing {
  foreach entry [grade_path_cells $end {}] {
    dict set cells [lindex $entry 0] [get_property [get_cells [lindex $entry 0]] ref_name]
  }
}
set flavours [dict create R 0 L 0 SL 0]
dict for {name master} $cells {
  dict incr flavours [grade_flavour $master]
}
puts $summary "\nCells on the failing paths that could be swapped: [dict size $cells]\
  (R [dict get $flavours R], L [dict get $flavours L], SL [dict get $flavours SL])"

# Estimate the bound of each pass
# Every such cell goes to LVT, then to SLVT, and the classes are timed
# again each time; the database is then put back as it was.
foreach flavour {L SL} {
  set swapped 0
  dict for {name master} $cells {
    if {[grade_flavour [get_property [get_cells $name] ref_name]] ne "SL" && [grade_variant $master $flavour] ne ""} {
      replace_cell $name [grade_variant $master $flavour]
      incr swapped
    }
  }
  set after [trial_classes [grade_ends max 0]]
  trial_write $summary "Still failing with $swapped of those cells in $flavour (bound of the $flavour pass)" $after
  grade_report trial_all_$flavour
}
dict for {name master} $cells {
  replace_cell $name $master
}
grade_report trial_restored

# Scan links of the launching flip-flops
# A flip-flop that launches a failing path may be swapped only where the
# hold of its own scan link at FF keeps the clock-to-output that a swap
# removes, about 6 ps for LVT and 10 ps for SLVT at FF.
set launch [dict create]
foreach end $failing {
  dict set launch [dict get $end launch] 1
}
set all_links {0 0 0}
set launch_links {0 0 0}
foreach flop [all_registers -edge_triggered] {
  set name [get_full_name $flop]
  set output [get_pins -quiet $name/QN]
  if {$output eq ""} {
    continue
  }
  set worst ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match */SI [get_full_name $load]]} {
      continue
    }
    set slack [get_property $load slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    continue
  }
  set bin [expr {$worst < 6.0 ? 0 : ($worst < 10.0 ? 1 : 2)}]
  lset all_links $bin [expr {[lindex $all_links $bin] + 1}]
  if {[dict exists $launch $name]} {
    lset launch_links $bin [expr {[lindex $launch_links $bin] + 1}]
  }
}
puts $summary "\nScan-link hold at FF of the flip-flops, in three bins: under 6 ps (no swap), 6 to 10 ps (LVT only), 10 ps or more"
puts $summary "  every flip-flop that drives a scan input: [join $all_links { / }]"
puts $summary "  flip-flops that launch a failing path: [join $launch_links { / }] of [dict size $launch]"
close $summary
puts "flow: trial report in [file join $build reports trial.txt], worst paths in $paths"
