# Grade threshold-voltage swaps on sign-off's parasitics

source [file join [file dirname [info script]] common.tcl]
set from $::env(GRADE_FROM)
set to $::env(GRADE_TO)
grade_open $from.def $::env(GRADE_SPEF)
grade_report ${to}_before

# Take back the swaps on paths that miss the hold margin at FF
# Each swap taken back is blocked for the rest of the round.
proc grade_guard_hold {previous_name blocked_name} {
  global swap
  upvar $previous_name previous $blocked_name blocked
  set reverted 0
  set names {}
  foreach record [grade_ends min $swap(hold_margin)] {
    foreach entry [dict get $record cells] {
      lappend names [lindex $entry 0]
    }
  }
  foreach name [lsort -unique $names] {
    if {[dict exists $previous $name] && ![dict exists $blocked $name]} {
      replace_cell $name [dict get $previous $name]
      dict set blocked $name 1
      incr reverted
    }
  }
  return $reverted
}

# Swap in passes, LVT first and SLVT where LVT is not enough
# Each iteration walks the failing endpoints from the worst and swaps the
# cells of the largest delay on each path until the estimated gain covers
# its miss, counting what the cells already chosen give. Cells shared by
# several paths then serve them all.
set originals [dict create]
set previous [dict create]
set targets [dict create]
set classes [dict create]
set blocked [dict create]
foreach flavour $swap(passes) {
  for {set iteration 1} {$iteration <= $swap(iterations)} {incr iteration} {
    set ends [grade_ends max $swap(setup_margin)]
    if {[llength $ends] == 0} {
      break
    }
    set chosen [dict create]
    foreach end $ends {
      set need [expr {$swap(setup_margin) - [dict get $end slack]}]
      set candidates {}
      foreach entry [grade_path_cells $end $blocked] {
        lassign $entry name delay
        set current [grade_flavour [get_property [get_cells $name] ref_name]]
        if {[dict exists $chosen $name]} {
          set need [expr {$need - [dict get $chosen $name] * $delay}]
          continue
        }
        if {$current eq $flavour || $current eq "SL" || ![dict exists $swap(gain) $current,$flavour]} {
          continue
        }
        if {[grade_variant [get_property [get_cells $name] ref_name] $flavour] eq ""} {
          continue
        }
        lappend candidates [list $name $delay [dict get $swap(gain) $current,$flavour]]
      }
      foreach entry [lsort -real -decreasing -index 1 $candidates] {
        if {$need <= 0} {
          break
        }
        lassign $entry name delay gain
        dict set chosen $name $gain
        if {![dict exists $classes $name]} {
          dict set classes $name [dict get $end class]
        }
        set need [expr {$need - $gain * $delay}]
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name gain} $chosen {
      set master [grade_swap $name $flavour]
      if {![dict exists $originals $name]} {
        dict set originals $name $master
      }
      dict set previous $name $master
    }
    set reverted [grade_guard_hold previous blocked]
    puts "flow: pass $flavour iteration $iteration swapped [dict size $chosen] cells, took back $reverted for hold"
    grade_report ${to}_${flavour}_$iteration
  }
}

# Swap the launching flip-flops of what still fails
# A flip-flop's own scan link is a wire to the next scan input, so the
# clock-to-output that a swap removes comes off that link's hold at FF. A
# flip-flop is swapped only where that hold keeps the removed time and the
# margin, about 6 ps from R to L, 4 ps from L to SL and 10 ps from R to SL.
proc grade_scan_link_hold {flop} {
  set worst ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "direction == input"] {
    if {[string match */SI [get_full_name $load]]} {
      set slack [get_property $load slack_min]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set removed {R,L 6.0 L,SL 4.0 R,SL 10.0}
set refused [dict create]
for {set iteration 1} {$iteration <= $swap(iterations)} {incr iteration} {
  set chosen [dict create]
  foreach end [grade_ends max $swap(setup_margin)] {
    set flop [dict get $end launch]
    if {[dict exists $chosen $flop] || [dict exists $blocked $flop] || [dict exists $refused $flop]} {
      continue
    }
    set master [get_property [get_cells $flop] ref_name]
    set current [grade_flavour $master]
    if {![string match SDF* $master] || $current eq "SL"} {
      continue
    }
    set link [grade_scan_link_hold $flop]
    foreach flavour {L SL} {
      if {[dict exists $removed $current,$flavour] && [grade_variant $master $flavour] ne "" && $link ne ""
          && $link >= [dict get $removed $current,$flavour] + $swap(hold_margin)} {
        dict set chosen $flop $flavour
        if {![dict exists $classes $flop]} {
          dict set classes $flop [dict get $end class]
        }
        break
      }
    }
    if {![dict exists $chosen $flop]} {
      dict set refused $flop 1
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {flop flavour} $chosen {
    set master [grade_swap $flop $flavour]
    if {![dict exists $originals $flop]} {
      dict set originals $flop $master
    }
    dict set previous $flop $master
  }
  set reverted [grade_guard_hold previous blocked]
  puts "flow: flip-flop pass iteration $iteration swapped [dict size $chosen] flip-flops, took back $reverted for hold"
  grade_report ${to}_flops_$iteration
}
puts "flow: [dict size $refused] launching flip-flops kept, their scan links too short at FF"

# Write the swap list and its figures
# A cell whose swaps were all taken back is no longer listed.
set file [open [file join $build reports swaps_$to.txt] w]
puts $file "# cell from to class"
dict for {name original} $originals {
  set now [get_property [get_cells $name] ref_name]
  if {$now ne $original} {
    dict set targets $name $now
    puts $file "$name $original $now [dict get $classes $name]"
  }
}
close $file
set counts [grade_flavour_counts]
puts "flow: [dict size $targets] cells swapped in this round, [dict size $blocked] taken back for hold"
puts "flow: flavours now R [dict get $counts R], L [dict get $counts L], SL [dict get $counts SL]"
grade_report $to

flow_write_def $to.def
