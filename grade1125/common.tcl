# Shared steps of the grade's stages

source [file join [file dirname [info script]] .. flow back_end.tcl]

# Swap settings
# Setup is aimed this far past zero at SS, since a session with both corners
# loaded reads the threshold path about 1.5 ps worse than sign-off's session
# of one corner. A swap is taken back where hold at FF falls below its margin.
# Delays fall by about these shares from R to L, L to SL and R to SL at SS.
set swap(setup_margin) 3.0
set swap(hold_margin) 3.0
set swap(gain) {R,L 0.20 L,SL 0.15 R,SL 0.32}
set swap(passes) {L SL}
set swap(iterations) 8
set swap(keep) {hold* input* output* clkbuf* clkload* clock_* macro_* scan_*}

# Open a checkpoint at SS and FF with sign-off's parasitics
# The stages run in the timer that sign-off runs, which reads the layout as
# DEF: the router's own timer reads some arcs of the slow corner up to 20 ps
# apart from it (AO332x1 87 ps against 68 ps on one jet-search path). Any
# warning while the SPEF is read means that it does not name exactly the
# nets of this layout, so the stage stops. The analysis is on-chip
# variation, as in sign-off, so the common clock path is credited.
proc grade_open {checkpoint spef_dir} {
  global build corners
  define_corners {*}$corners(names)
  foreach corner $corners(names) {
    foreach file [flow_corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  foreach lef [flow_lef_files] {
    read_lef $lef
  }
  set path [file join $build $checkpoint]
  if {![file exists $path]} {
    flow_fail "checkpoint $path is missing"
  }
  read_def $path
  puts "flow: opened $path at corners $corners(names)"
  flow_read_sdc_after_tree
  set_operating_conditions -analysis_type on_chip_variation
  foreach corner $corners(names) {
    set spef [file join $spef_dir $corners($corner).spef]
    if {![file exists $spef]} {
      flow_fail "no SPEF $spef for corner $corner"
    }
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $corner $spef} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed || [regexp -nocase {warning|error} $messages]} {
      flow_fail "SPEF $spef does not match $checkpoint"
    }
    puts "flow: read $spef for corner $corner"
  }
}

# Threshold flavour of a master, and the same cell in another flavour
proc grade_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc grade_variant {master flavour} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour]
  if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Endpoints under a slack at a corner, as plain records
# Each record is a dict of the endpoint, its slack, class, launching cell and
# the data cells of its worst path with their delays. Path objects are not
# kept, because the timer frees them at the next report or cell change.
# Paths from or to a port are left out of setup: sign-off times them against
# the mean clock arrival, which the project's own checks and hand-off views
# cover, and the swap targets are register paths.
proc grade_ends {side margin} {
  set scene [expr {$side eq "max" ? "ss" : "ff"}]
  set records {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $end startpoint]
    set pin [get_property $end endpoint]
    if {[$start is_top_level_port] || [$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set launch [get_cells -of_objects $start]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set kind gate
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [[[sta::sta_to_db_inst $launch] getMaster] isBlock]} {
      set kind memory
    } else {
      set kind register
    }
    set class "[get_full_name [get_property $end startpoint_clock]]>[get_full_name [get_property $end endpoint_clock]]"
    append class " [lindex [split [get_full_name $cell] .] 0] $kind"
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$point_pin is_top_level_port] && [get_property $point_pin direction] eq "output"} {
        set driver [get_cells -of_objects $point_pin]
        lappend cells [list [get_full_name $driver] [expr {$arrival - $previous}] [get_property $driver ref_name]]
      }
      set previous $arrival
    }
    lappend records [dict create endpoint [get_full_name $pin] slack [get_property $end slack] class $class \
                       launch [get_full_name $launch] cells $cells]
  }
  return $records
}

# Flip-flops, latches and clock gates of the kit
proc grade_is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

# Cells of a record that a swap may speed up, with their delay on its path
# The launching register, clock gates, memories, the cells that the repair
# stages put in for hold, ports and the clock tree are left out, and so is
# any cell that has no other flavour.
proc grade_path_cells {record blocked} {
  global swap
  set cells {}
  foreach entry [dict get $record cells] {
    lassign $entry name delay master
    if {$name eq [dict get $record launch] || [dict exists $blocked $name] || [grade_is_sequential $master]} {
      continue
    }
    set kept 0
    foreach pattern $swap(keep) {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept || [grade_flavour $master] eq ""} {
      continue
    }
    lappend cells [list $name $delay]
  }
  return $cells
}

# Swap a cell to a flavour, and return its old master
proc grade_swap {name flavour} {
  set master [get_property [get_cells $name] ref_name]
  set target [grade_variant $master $flavour]
  if {$target eq ""} {
    flow_fail "no $flavour flavour of $master for $name"
  }
  replace_cell $name $target
  return $master
}

# Count the cells of each flavour, fill and taps left out
proc grade_flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    set flavour [grade_flavour $master]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Slack figures of the session in ps, port paths left out of setup
proc grade_report {stage} {
  set worst ""
  set total 0.0
  set failing 0
  foreach record [grade_ends max 50] {
    set slack [dict get $record slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set hold_fail [llength [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 \
                            -endpoint_path_count 1 -slack_max 0]]
  puts [format "flow: %s setup WNS %.1f ps, TNS %.1f ps, %d ends at SS without ports, hold WNS %.1f ps, %d ends at FF" \
    $stage $worst $total $failing [flow_slack ff min] $hold_fail]
}
