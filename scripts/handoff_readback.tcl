# Read-back of the hand-off netlist and SPEF

proc say {message} {
  puts "handoff: $message"
}

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file, or it is empty"
  }
  return $file
}

# Full name of a pin or port, without the timer's escapes
proc name_of {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Name on the block's side of the wrapper
proc block_name {name} {
  if {[string match u_block/* $name]} {
    return [string range $name 8 end]
  }
  return $name
}

proc read_libraries {} {
  # The cell groups print one warning per output pin's own timing group
  sta::suppress_msg 1212
  set files [setting HANDOFF_LIBERTY]
  foreach file $files {
    read_liberty [existing $file]
  }
  say "read [llength $files] libraries"
}

# Write a wrapper that holds the block as u_block, each port under its own name
proc write_wrapper {netlist wrapper} {
  set input [open [existing $netlist]]
  set header ""
  while {[gets $input line] >= 0} {
    if {$header eq "" && ![regexp {^\s*module\s+vertexer\s*\(} $line]} continue
    append header $line \n
    if {[regexp {^\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()} $line] && ![regexp {^\s*module} $line]} break
  }
  close $input
  if {![regexp {module\s+vertexer\s*\(([^)]*)\)\s*;(.*)$} $header -> port_list body]} {
    fail "found no module vertexer in $netlist"
  }
  set names [lmap name [split $port_list ,] { string trim $name }]
  array set declared {}
  set declarations {}
  foreach line [split $body \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;\s*$} $line -> direction range name]} {
      set declared($name) 1
      lappend declarations "  $direction [string map {{ } {}} $range] $name;"
    }
  }
  foreach name $names {
    if {![info exists declared($name)]} {
      fail "port $name of vertexer has no direction in $netlist"
    }
  }
  set output [open $wrapper.[pid] w]
  puts $output "module vertexer_readback ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  vertexer u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $output "endmodule"
  close $output
  file rename -force $wrapper.[pid] $wrapper
  return [llength $names]
}

proc spef_node {token} {
  upvar 1 names names
  if {[info exists names($token)]} {
    return $names($token)
  }
  return $token
}

# Write the SPEF's port nets again, named from the wrapper's top
# Read with -path u_block, a port net's *P node lands on the hierarchical
# pin u_block/PORT, and the timer then finds neither the top port that drives
# the net nor the loads on it, so the ports lose their wires. Reading these
# nets once more at the top gives them the same resistors and capacitors.
proc write_port_nets {spef port_spef} {
  set input [open [existing $spef]]
  array set names {}
  array set nets {}
  set header {}
  set sections {}
  set section {}
  set in_names 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set in_names 0
      set section [list $line]
      set nets([lindex $line 1]) 1
      continue
    }
    if {[llength $section]} {
      lappend section $line
      if {[string trim $line] eq "*END"} {
        if {[lsearch -regexp $section {^\s*\*P\s}] >= 0} {
          lappend sections $section
        }
        set section {}
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_names 1
      continue
    }
    if {$in_names && [regexp {^(\*\d+)\s+(\S+)} $line -> token name]} {
      set names($token) $name
      continue
    }
    if {[string match {\*PORTS*} $line]} {
      set in_names 0
    }
    if {[string match {\*DESIGN *} $line]} {
      lappend header {*DESIGN "vertexer_readback"}
    } elseif {[regexp {^\*(SPEF|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\s} $line]} {
      lappend header $line
    }
  }
  close $input
  if {![llength $sections]} {
    fail "$spef has no net on a port"
  }

  # Name each port net after its port, the wrapper's net
  array set top {}
  foreach section $sections {
    set ports [lsearch -all -inline -regexp $section {^\s*\*P\s}]
    if {[llength $ports] != 1} {
      fail "net [lindex [lindex $section 0] 1] of $spef meets [llength $ports] ports, which the wrapper cannot annotate"
    }
    set top([lindex [lindex $section 0] 1]) [spef_node [lindex [lindex $ports 0] 1]]
  }

  set output [open $port_spef.[pid] w]
  puts $output [join $header \n]
  puts $output ""
  foreach section $sections {
    set token [lindex [lindex $section 0] 1]
    set net $top($token)
    foreach line $section {
      set words [regexp -all -inline {\S+} $line]
      set key [lindex $words 0]
      switch -regexp -- $key {
        {^\*D_NET$} {
          lset words 1 $net
        }
        {^\*P$} {
          lset words 1 [spef_node [lindex $words 1]]
        }
        {^\*I$} {
          if {![regexp {^([^:]+):(.+)$} [lindex $words 1] -> owner pin]} {
            fail "cannot read this line of $spef: $line"
          }
          lset words 1 u_block/[spef_node $owner]:$pin
        }
        {^\d+$} {
          # A capacitor names one or two nodes before its value, a resistor two
          for {set at 1} {$at < [llength $words] - 1} {incr at} {
            set node [lindex $words $at]
            if {[regexp {^([^:]+):(.+)$} $node -> owner pin]} {
              if {$owner eq $token} {
                set node $net:$pin
              } elseif {[info exists top($owner)]} {
                set node $top($owner):$pin
              } else {
                set node u_block/[spef_node $owner]:$pin
              }
            } elseif {[info exists top($node)]} {
              set node $top($node)
            } else {
              set node [spef_node $node]
            }
            lset words $at $node
          }
        }
      }
      puts $output [join $words " "]
    }
    puts $output ""
  }
  close $output
  file rename -force $port_spef.[pid] $port_spef
  return [llength $sections]
}

proc read_parasitics {spef port_spef} {
  read_spef -path u_block $spef
  read_spef $port_spef
}

# Count the wires from a driver to its loads in the timing graph
proc wire_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Nets left without wires, from the timer's own report
# A driver whose net has no load is no net to annotate.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set lines [split [string trimright $text \n] \n]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
    fail "cannot read the first line of report_parasitic_annotation: [lindex $lines 0]"
  }
  set partial_at [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
  if {$partial_at < 0} {
    fail "report_parasitic_annotation has no line on partially annotated drivers"
  }
  regexp {(\d+)} [lindex $lines $partial_at] -> partial
  set drivers [lrange $lines 1 [expr {$partial_at - 1}]]
  if {[llength $drivers] != $unannotated} {
    fail "report_parasitic_annotation lists [llength $drivers] unannotated drivers, not $unannotated"
  }
  set missing {}
  set unloaded 0
  foreach line $drivers {
    set name [string trim $line]
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq "" && [llength [set port [get_ports -quiet $name]]]} {
      set pin [sta::get_port_pin_error pin [lindex $port 0]]
    }
    if {$pin eq ""} {
      fail "cannot find the unannotated driver $name"
    }
    if {[wire_count $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  foreach line [lrange $lines [expr {$partial_at + 1}] end] {
    if {[regexp {^ \S} $line]} {
      lappend missing "[string trim $line] (in part)"
    } elseif {![regexp {^  \S} $line]} {
      fail "cannot read this line of report_parasitic_annotation: $line"
    }
  }
  if {[llength $missing] != $unannotated - $unloaded + $partial} {
    fail "report_parasitic_annotation does not add up: [llength $missing] drivers found for $unannotated - $unloaded + $partial"
  }
  return [list $missing $unloaded]
}

# Read the flat block in its wrapper with the SPEF of one corner
proc read_flat {views corner work} {
  read_libraries
  set netlist [file join $views vertexer.v]
  set wrapper [file join $work vertexer_readback.v]
  set ports [write_wrapper $netlist $wrapper]
  read_verilog $wrapper
  read_verilog $netlist
  if {![link_design vertexer_readback]} {
    fail "cannot link vertexer_readback"
  }
  say "linked $netlist as u_block in $wrapper, $ports ports"

  set spef [existing [file join $views vertexer_$corner.spef]]
  set port_spef [file join $work vertexer_${corner}_ports_[pid].spef]
  set port_nets [write_port_nets $spef $port_spef]
  read_parasitics $spef $port_spef
  say "read $spef under u_block, and its $port_nets port nets again from the top"
  return [list $spef $port_spef]
}

if {[info exists ::handoff_procs_only]} {
  return
}

set views [file normalize [setting HANDOFF_DIR]]
set signoff [file normalize [setting HANDOFF_SIGNOFF]]
set mode [setting HANDOFF_MODE]
set corner [string toupper [setting HANDOFF_CORNER]]
set sdc [file normalize [setting HANDOFF_SDC]]
set work [file normalize [setting HANDOFF_CHECK_WORK]]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  sta::set_thread_count $::env(THREADS)
}
file mkdir $work [file join $views reports]
set label ${mode}_$corner

# Read sign-off's rows of this mode and corner
set facts [existing [file join $signoff timing $mode $corner sta.tsv]]
set input [open $facts]
array set signoff_reference {}
set signoff_ends {}
set complete 0
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if {[llength $fields] != 7} {
        fail "cannot read this row of $facts: $line"
      }
      lassign $fields - side role is_port slack pin start
      lappend signoff_ends [list $side $role $pin $start [expr {$slack * 1000.0}]]
    }
    reference {
      lassign $fields - clock pin arrival
      set signoff_reference($clock) $pin
    }
    end {
      set complete 1
    }
  }
}
close $input
if {!$complete} {
  fail "$facts has no end row, so sign-off did not finish it"
}
if {![llength $signoff_ends]} {
  fail "$facts has no slack rows"
}
if {![array size signoff_reference]} {
  fail "$facts has no reference rows"
}
say "sign-off at $label: [llength $signoff_ends] endpoints, reference pins of [join [lsort [array names signoff_reference]] {, }]"

# Read the design and the SPEF
lassign [read_flat $views $corner $work] spef port_spef

# Read the mode's constraints as sign-off does, between two readings of the SPEF
# The SDC picks its reference registers from the wires of the first reading,
# and the second drops the reduced nets that its arrival queries leave behind.
# Name the memories as blocks for sdc.tcl
# Its mean clock arrival leaves out the masters that OpenROAD's database marks
# as blocks. sta has no such database, so without these commands the memories'
# clock pins would move the mean, and with it the reference register.
namespace eval ::ord {}
proc ::ord::get_db {} {
  return ::readback_db
}
proc ::readback_db {method} {
  switch -- $method {
    getLibs {
      return ::readback_db
    }
    getMasters {
      set masters {}
      foreach cell [get_lib_cells -quiet */*] {
        if {[get_property $cell is_memory]} {
          lappend masters [interp alias {} ::readback_master/[get_name $cell] {} ::readback_master [get_name $cell]]
        }
      }
      return $masters
    }
  }
  error "no method $method"
}
proc ::readback_master {name method} {
  switch -- $method {
    isBlock {
      return 1
    }
    getName {
      return $name
    }
  }
  error "no method $method"
}

set ::clock_tree_built 1
source [existing $sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef $port_spef
file delete $port_spef
say "read $sdc, then the SPEF again"

lassign [check_annotation] unannotated unloaded
set failures 0
if {[llength $unannotated]} {
  say "FAIL [llength $unannotated] nets without wires, first [join [lrange $unannotated 0 4] {, }]"
  incr failures
} else {
  say "every net with a load has its wires ($unloaded drivers without a load)"
}

# Compare the reference register of each clock
set resolved [file join $work resolved_$label.sdc]
write_sdc -no_timestamp $resolved
set input [open $resolved]
array set reference {}
while {[gets $input line] >= 0} {
  if {[regexp {get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set reference($clock) [string map {\\ {}} $pin] 1
  } elseif {[string match *-reference_pin* $line]} {
    fail "cannot read this line of $resolved: $line"
  }
}
close $input
set reference_rows {}
foreach clock [lsort [array names signoff_reference]] {
  set expected u_block/$signoff_reference($clock)
  set chosen [expr {[info exists reference($clock)] ? [dict keys $reference($clock)] : {}}]
  set verdict [expr {$chosen eq [list $expected] ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  lappend reference_rows [list $clock $signoff_reference($clock) [expr {[llength $chosen] ? [join $chosen {, }] : "none"}] $verdict]
  say "reference of $clock: sign-off $signoff_reference($clock), read-back [join $chosen {, }]: $verdict"
}
foreach clock [array names reference] {
  if {![info exists signoff_reference($clock)]} {
    say "FAIL the SDC referred $clock to [join [dict keys $reference($clock)] {, }], where sign-off has no reference row"
    incr failures
  }
}

# Clocks of each register, from its clock pins
array set clocks_of {}
foreach pin [all_registers -clock_pins] {
  set instance [block_name [file dirname [name_of $pin]]]
  foreach clock [get_property $pin clocks] {
    dict set clocks_of($instance) [get_name $clock] 1
  }
}

# Take the worst path of every endpoint
set readback_ends {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    lappend readback_ends [list $side [$end check_role] [block_name [name_of [$end pin]]] \
      [block_name [name_of [get_property $end startpoint]]] [expr {[$end slack] * 1e12}]]
  }
}
say "read-back at $label: [llength $readback_ends] endpoints"

# Fold endpoints into port and clock figures
# A port's figure is the worst endpoint whose worst path starts or ends at it,
# a clock's the worst register-to-register path that it launches and captures.
set port_names {}
foreach port [get_ports *] {
  dict set port_names [name_of $port] 1
}
proc single_clock {instance} {
  upvar #0 clocks_of clocks_of
  if {[info exists clocks_of($instance)] && [dict size $clocks_of($instance)] == 1} {
    return [dict keys $clocks_of($instance)]
  }
  return ""
}
proc fold {ends ports_var clocks_var end_var} {
  upvar 1 $ports_var ports $clocks_var clocks $end_var by_end
  upvar #0 port_names port_names
  foreach row $ends {
    lassign $row side role pin start slack
    set by_end($side,$pin) $slack
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach port [list $pin $start] {
      if {[dict exists $port_names $port]} {
        set key $port,$check
        if {![info exists ports($key)] || $slack < $ports($key)} {
          set ports($key) $slack
        }
      }
    }
    if {[dict exists $port_names $pin] || [dict exists $port_names $start] || [string match output* $role]} continue
    set launch [single_clock [file dirname $start]]
    set capture [single_clock [file dirname $pin]]
    if {$launch ne "" && $launch eq $capture} {
      set key $launch,$check
      if {![info exists clocks($key)] || $slack < $clocks($key)} {
        set clocks($key) $slack
      }
    }
  }
}
array set signoff_ports {}
array set signoff_clocks {}
array set signoff_by_end {}
fold $signoff_ends signoff_ports signoff_clocks signoff_by_end
array set readback_ports {}
array set readback_clocks {}
array set readback_by_end {}
fold $readback_ends readback_ports readback_clocks readback_by_end

# Compare the figures within 1 ps
set limit 1.0
set port_rows {}
set port_misses 0
set worst_port_gap 0.0
foreach key [lsort -dictionary [lsort -unique [concat [array names signoff_ports] [array names readback_ports]]]] {
  lassign [split $key ,] port check
  set old [expr {[info exists signoff_ports($key)] ? [format %.1f $signoff_ports($key)] : "none"}]
  set new [expr {[info exists readback_ports($key)] ? [format %.1f $readback_ports($key)] : "none"}]
  if {$old eq "none" || $new eq "none"} {
    set gap "-"
    set verdict FAIL
  } else {
    set gap [expr {abs($readback_ports($key) - $signoff_ports($key))}]
    set worst_port_gap [expr {max($worst_port_gap, $gap)}]
    set verdict [expr {$gap <= $limit ? "ok" : "FAIL"}]
    set gap [format %.2f $gap]
  }
  lappend port_rows [list $port $check $old $new $gap $verdict]
  if {$verdict ne "ok"} {
    incr port_misses
  }
}
incr failures $port_misses

set clock_rows {}
foreach clock [lsort -unique [concat [array names signoff_reference] [lmap clock [all_clocks] { get_name $clock }]]] {
  foreach check {setup hold} {
    set key $clock,$check
    if {![info exists signoff_clocks($key)] || ![info exists readback_clocks($key)]} {
      set old [expr {[info exists signoff_clocks($key)] ? [format %.1f $signoff_clocks($key)] : "none"}]
      set new [expr {[info exists readback_clocks($key)] ? [format %.1f $readback_clocks($key)] : "none"}]
      lappend clock_rows [list $clock $check $old $new - FAIL]
      incr failures
      continue
    }
    set gap [expr {abs($readback_clocks($key) - $signoff_clocks($key))}]
    set verdict [expr {$gap <= $limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    lappend clock_rows [list $clock $check [format %.1f $signoff_clocks($key)] [format %.1f $readback_clocks($key)] \
      [format %.2f $gap] $verdict]
  }
}

# Count the endpoints that differ, for information
set differing 0
set one_sided 0
foreach key [lsort -unique [concat [array names signoff_by_end] [array names readback_by_end]]] {
  if {![info exists signoff_by_end($key)] || ![info exists readback_by_end($key)]} {
    incr one_sided
  } elseif {abs($signoff_by_end($key) - $readback_by_end($key)) > $limit} {
    incr differing
  }
}

# Write the report
set report [file join $views reports readback_$label.txt]
set output [open $report w]
puts $output "Read-back of $views at $mode $corner against $facts"
puts $output ""
puts $output "Reference registers"
puts $output [format "%-8s %-60s %-70s %s" clock sign-off read-back verdict]
foreach row $reference_rows {
  puts $output [format "%-8s %-60s %-70s %s" {*}$row]
}
puts $output ""
puts $output "Worst register-to-register slack of each clock, ps"
puts $output [format "%-8s %-6s %10s %10s %8s %s" clock check sign-off read-back diff verdict]
foreach row $clock_rows {
  puts $output [format "%-8s %-6s %10s %10s %8s %s" {*}$row]
}
puts $output ""
puts $output "Ports: [llength $port_rows] port checks, $port_misses outside $limit ps or on one side only,\
  largest difference [format %.2f $worst_port_gap] ps"
puts $output [format "%-20s %-6s %10s %10s %8s %s" port check sign-off read-back diff verdict]
foreach row $port_rows {
  if {[lindex $row end] ne "ok"} {
    puts $output [format "%-20s %-6s %10s %10s %8s %s" {*}$row]
  }
}
puts $output ""
puts $output "Nets with a load and no wires: [llength $unannotated][expr {[llength $unannotated] ? ", first [join [lrange $unannotated 0 9] {, }]" : ""}]"
puts $output "Endpoints more than $limit ps from sign-off (information): $differing of [array size readback_by_end], on one side only: $one_sided"
puts $output ""
puts $output [expr {$failures ? "FAIL $failures misses" : "PASS"}]
close $output

# Keep every port's figures beside the report
set table [open [file join $work ports_$label.tsv] w]
foreach row $port_rows {
  puts $table [join $row \t]
}
close $table

foreach row $clock_rows {
  say [format "%-8s %-5s sign-off %8s ps, read-back %8s ps: %s" {*}[lrange $row 0 3] [lindex $row end]]
}
say "[llength $port_rows] port checks, $port_misses misses, largest difference [format %.2f $worst_port_gap] ps"
say "$differing endpoints differ by more than $limit ps, $one_sided on one side only (information)"
say "report in $report"
if {$failures} {
  fail "read-back at $label: $failures misses"
}
say "PASS read-back at $label"
