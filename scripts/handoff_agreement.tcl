# Agreement of the hand-off timing model with the flat block

set ::handoff_procs_only 1
source [file join [file dirname [file normalize [info script]]] handoff_readback.tcl]

set views [file normalize [setting HANDOFF_DIR]]
set corner [string toupper [setting HANDOFF_CORNER]]
set side [setting HANDOFF_SIDE]
set work [file normalize [setting HANDOFF_CHECK_WORK]]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  sta::set_thread_count $::env(THREADS)
}
file mkdir $work [file join $views reports]
set limit 1.0

# Read a table of port figures: port, check, slack in ps or "none"
proc read_figures {file} {
  set input [open [existing $file]]
  set figures {}
  set complete 0
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
      set complete 1
    } elseif {[llength $fields] == 3} {
      dict set figures [lindex $fields 0],[lindex $fields 1] [lindex $fields 2]
    } else {
      fail "cannot read this line of $file: $line"
    }
  }
  close $input
  if {!$complete} {
    fail "$file stops before its end line"
  }
  return $figures
}

# Join the SDC's continued lines into whole commands
proc sdc_commands {file} {
  set input [open [existing $file]]
  set text [read $input]
  close $input
  return [split [regsub -all {\\\n\s*} $text " "] \n]
}

# Find the ports that a model cannot time as the block does
proc exempt_ports {commands} {
  set exempt {}
  foreach command $commands {
    if {[regexp {^set_(max|min)_delay\s.*-ignore_clock_latency} $command]} {
      foreach {- names} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        foreach name $names {
          dict set exempt $name "not compared, set_[lindex [regexp -inline {set_(max|min)_delay} $command] 1]_delay -ignore_clock_latency\
            leaves out the clock latency that the model's check arc holds (signoff/pending)"
        }
      }
    }
  }
  return $exempt
}

# Compare the two sides of one corner
if {$side eq "compare"} {
  set flat_file [file join $work agreement_${corner}_flat.tsv]
  set model_file [file join $work agreement_${corner}_model.tsv]
  set flat [read_figures $flat_file]
  set model [read_figures $model_file]
  set convention [setting HANDOFF_MODEL_DERATES]
  set exempt [exempt_ports [sdc_commands [file join $work agreement_func.sdc]]]

  set rows {}
  set misses 0
  set worst_gap 0.0
  set compared 0
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
    lassign [split $key ,] port check
    set old [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
    set new [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
    if {[dict exists $exempt $port]} {
      lappend rows [list $port $check $old $new - [dict get $exempt $port]]
      continue
    }
    if {$old eq "none" && $new eq "none"} continue
    if {![string is double -strict $old] || ![string is double -strict $new]} {
      lappend rows [list $port $check $old $new - FAIL]
      incr misses
      continue
    }
    incr compared
    set gap [expr {$new - $old}]
    set worst_gap [expr {abs($gap) > abs($worst_gap) ? $gap : $worst_gap}]
    if {abs($gap) > $limit} {
      lappend rows [list $port $check [format %.1f $old] [format %.1f $new] [format %+.2f $gap] FAIL]
      incr misses
    }
  }

  # Sum up each check's differences
  set summary {}
  foreach check {setup hold} {
    set gaps {}
    dict for {key value} $flat {
      lassign [split $key ,] port kind
      if {$kind ne $check || [dict exists $exempt $port] || ![dict exists $model $key]} continue
      set other [dict get $model $key]
      if {[string is double -strict $value] && [string is double -strict $other]} {
        lappend gaps [expr {$other - $value}]
      }
    }
    if {[llength $gaps]} {
      set outside [llength [lsearch -all -inline -not -exact [lmap gap $gaps { expr {abs($gap) > $limit} }] 0]]
      lappend summary [list $check [llength $gaps] $outside [format %+.2f [tcl::mathfunc::min {*}$gaps]] \
        [format %+.2f [tcl::mathfunc::max {*}$gaps]]]
    } else {
      lappend summary [list $check 0 0 - -]
    }
  }

  set report [file join $views reports agreement_$corner.txt]
  set output [open $report w]
  puts $output "Model [file join $views vertexer_$corner.lib] against the flat block at $corner, derates on the model: $convention"
  puts $output ""
  puts $output "Port slack, model minus flat, ps"
  puts $output [format "%-6s %6s %12s %10s %10s" check ports "beyond $limit" lowest highest]
  foreach row $summary {
    puts $output [format "%-6s %6s %12s %10s %10s" {*}$row]
  }
  puts $output ""
  puts $output [format "%-20s %-6s %10s %10s %8s %s" port check flat model diff verdict]
  foreach row $rows {
    puts $output [format "%-20s %-6s %10s %10s %8s %s" {*}$row]
  }
  puts $output ""
  puts $output [expr {$misses ? "FAIL $misses misses" : "PASS"}]
  close $output

  foreach row $summary {
    say [format "%s at %s: %s ports, %s beyond %.0f ps, model minus flat from %s to %s ps" [lindex $row 0] $corner \
      [lindex $row 1] [lindex $row 2] $limit [lindex $row 3] [lindex $row 4]]
  }
  dict for {port reason} $exempt {
    say "$port $reason"
  }
  say "report in $report"
  if {$misses} {
    fail "model at $corner: $misses port checks differ by more than $limit ps or stand on one side only"
  }
  say "PASS model at $corner agrees with the flat block"
  exit 0
}

# Take the reference pins out of the resolved constraints
# The clock ports lose their driving cell as well. The model is written with
# the clock edge at its pins, where the top's own tree will drive them, and
# a driving cell ahead of the pins would load the flat block's port nets and
# the model's lumped pin capacitance differently.
set sdc [file join $work agreement_func.sdc]
set original [sdc_commands [file join $views vertexer_func.sdc]]
set clock_ports {}
foreach command $original {
  if {[regexp {^create_clock\s.*get_ports \{([^\}]+)\}} $command -> names]} {
    lappend clock_ports {*}$names
  }
}
if {![llength $clock_ports]} {
  fail "found no clock on a port in [file join $views vertexer_func.sdc]"
}
set commands {}
set undriven {}
foreach command $original {
  if {[regexp {^set_driving_cell\s.*get_ports \{([^\}]+)\}} $command -> names]} {
    set on_clocks [lmap name $names { expr {$name in $clock_ports} }]
    if {1 in $on_clocks && 0 in $on_clocks} {
      fail "a driving cell drives clock and data ports at once: $command"
    }
    if {1 in $on_clocks} {
      lappend undriven {*}$names
      continue
    }
  }
  lappend commands [regsub -all {\s-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $command ""]
}
set output [open $sdc.[pid] w]
puts $output [join $commands \n]
close $output
file rename -force $sdc.[pid] $sdc
if {[llength [lsearch -all [split [join $commands \n] " "] -reference_pin]]} {
  fail "could not take every -reference_pin out of $sdc"
}

# Read the side
if {$side eq "flat"} {
  lassign [read_flat $views $corner $work] spef port_spef
  file delete $port_spef
  lassign [check_annotation] unannotated unloaded
  if {[llength $unannotated]} {
    fail "[llength $unannotated] nets of the flat block without wires, first [join [lrange $unannotated 0 4] {, }]"
  }
} elseif {$side eq "model"} {
  read_libraries
  set model [existing [file join $views vertexer_$corner.lib]]
  read_liberty $model
  set wrapper [file join $work vertexer_agreement_$corner.v]
  set ports [write_wrapper [file join $views vertexer.v] $wrapper]
  read_verilog $wrapper
  if {![link_design vertexer_readback]} {
    fail "cannot link the model $model in $wrapper"
  }
  say "model $model in $wrapper, $ports ports"
} else {
  fail "HANDOFF_SIDE is $side, not flat, model or compare"
}

source $sdc
say "read $sdc, without its reference pins and the driving cell of [join [lsort -unique $undriven] {, }]"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the model cell as the convention says
if {$side eq "model"} {
  set convention [setting HANDOFF_MODEL_DERATES]
  array set derate {}
  foreach command $commands {
    if {[regexp {^set_timing_derate\s+(-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$} $command -> - when value]} {
      set derate($when) $value
    }
  }
  foreach when {early late} {
    if {![info exists derate($when)]} {
      fail "$sdc has no $when derate of the whole design's cells"
    }
  }
  set cell [get_lib_cells */vertexer]
  switch -- $convention {
    delays {
      set_timing_derate -cell_delay -early $derate(early) $cell
      set_timing_derate -cell_delay -late $derate(late) $cell
      set_timing_derate -cell_check -early 1.0 $cell
      set_timing_derate -cell_check -late 1.0 $cell
      say "model delay arcs derated $derate(early) early and $derate(late) late, its checks not"
    }
    none {
      set_timing_derate -cell_delay -early 1.0 $cell
      set_timing_derate -cell_delay -late 1.0 $cell
      set_timing_derate -cell_check -early 1.0 $cell
      set_timing_derate -cell_check -late 1.0 $cell
      say "model arcs not derated"
    }
    default {
      fail "HANDOFF_MODEL_DERATES is $convention, not delays or none"
    }
  }
}

# Take the worst path from each data input and to each output
set table [file join $work agreement_${corner}_$side.tsv]
set output [open $table.[pid] w]
set counted 0
foreach port [get_ports *] {
  set name [name_of $port]
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
  set ends [switch -- [get_property $port direction] {
    input { list -from }
    output { list -to }
    default { list -from -to }
  }]
  foreach {check kind} {setup max hold min} {
    set slack none
    foreach end $ends {
      foreach path [find_timing_paths $end $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
    }
    puts $output "$name\t$check\t[expr {$slack eq "none" ? $slack : [format %.4f $slack]}]"
  }
  incr counted
}
puts $output end
close $output
file rename -force $table.[pid] $table
say "$side at $corner: slacks of $counted ports in $table"
