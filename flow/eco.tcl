# Timing ECO on the routed design

source [file join [file dirname [info script]] back_end.tcl]
flow_open_corners route_detail.odb
flow_set_rc

# Read the constraints
# FLOW_ECO_SDC takes the place of the flow's SDC for this stage alone. It
# serves to force a repair when trying the stage, and is never a setting.
if {[info exists ::env(FLOW_ECO_SDC)] && $::env(FLOW_ECO_SDC) ne ""} {
  puts "flow: constraints from $::env(FLOW_ECO_SDC) in place of $::env(FLOW_SDC)"
  set ::env(FLOW_SDC) $::env(FLOW_ECO_SDC)
}
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

# Limit the repair
# A delay buffer goes only in front of an endpoint whose setup slack at SS
# is at least the reserve (ps), as the buffer adds about 20 ps there.
set eco(rounds) 2
set eco(route_tries) 3
set eco(hold_tries) 3
set eco(hold_buffer) $macros(hold_buffer)
set eco(hold_setup_reserve) 30
set eco(setup_options) {-skip_gate_cloning}
set eco(hold_options) {}

# Add the router's own repair options, kept with the tool layer
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
  puts "flow: repair options from $::env(FLOW_ECO_HOOK)"
}
set eco(dir) [file join $build eco]
set eco(spef) [expr {[info exists ::env(FLOW_ECO_SPEF)] ? $::env(FLOW_ECO_SPEF) : ""}]
file mkdir $eco(dir)
set rules [file join $platform rcx_patterns.rules]
set drc_report [file join $build reports eco_drc.rpt]

# Fail on a driver with loads that has no parasitics
proc check_annotation {source} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    flow_fail "[llength $missing] loaded drivers have no parasitics from $source, such as [lrange $missing 0 4]"
  }
  puts "flow: every loaded net has parasitics from $source"
}

# Annotate both corners
# The kit's extraction rules have a single corner, so the extracted SPEF is
# read for each scene on its own. Given SPEF files must name exactly the
# nets of this database, so any warning while reading them fails the stage.
proc read_parasitics {} {
  global eco rules corners
  if {$eco(spef) eq ""} {
    extract_parasitics -for_timing -ext_model_file $rules
    set spef [file join $eco(dir) routed.spef]
    write_spef $spef
    foreach corner $corners(names) {
      read_spef -corner $corner $spef
    }
    check_annotation "the extraction"
    return
  }
  foreach corner $corners(names) {
    set spef [file join $eco(spef) $corners($corner).spef]
    if {![file exists $spef]} {
      flow_fail "no SPEF $spef for corner $corner"
    }
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $corner $spef} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed || [regexp -nocase {warning|error} $messages]} {
      flow_fail "SPEF $spef does not match the routed database"
    }
    puts "flow: read $spef for corner $corner"
  }
  check_annotation $eco(spef)
}

# Placement and connections of every net, to find the nets that a repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc inst_masters {} {
  set masters [dict create]
  foreach inst [[flow_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[flow_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets named in a router message, by net, instance pin or instance
proc nets_named_in {message} {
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

proc destroy_wires {nets} {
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

proc count_violations {path} {
  file delete $path
  detailed_route -check_only -output_drc $path
  if {![file exists $path]} {
    flow_fail "the router's checker wrote no $path"
  }
  set file [open $path]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $violations
}

# Failing hold endpoints at FF that are instance pins
proc hold_failures {} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins [list [get_full_name $pin] [get_property $end slack]]
  }
  return $pins
}

# Pad the hold endpoints that repair left behind
# Hold repair can leave a few endpoints in every round. Each gets a delay
# buffer right in front of its pin, where setup has room for it.
proc pad_hold_endpoints {} {
  global eco
  set block [flow_block]
  set padded 0
  for {set try 1} {$try <= $eco(hold_tries)} {incr try} {
    set failures [hold_failures]
    if {[llength $failures] == 0} {
      break
    }
    foreach failure $failures {
      lassign $failure name slack
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $eco(hold_setup_reserve)} {
        puts "flow: $name misses hold by [format %.1f [expr {-$slack}]] ps, too little setup slack for a buffer"
        continue
      }
      set box [[$block findITerm $name] getBBox]
      set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set label eco_hold_$padded
      insert_buffer -buffer_cell $eco(hold_buffer) -load_pins $pin -location [list $x $y] \
        -buffer_name $label -net_name $label
      incr padded
    }
  }
  return $padded
}

# Route the touched nets again, and retry where the router finds a pin
# without access on a net that kept its wires
proc route_again {} {
  global eco drc_report
  for {set try 1} {$try <= $eco(route_tries)} {incr try} {
    if {![catch {detailed_route -output_drc $drc_report} message]} {
      return
    }
    puts "flow: detailed routing stopped: $message"
    set nets [nets_named_in $message]
    if {![string match *DRT-1231* $message] || [llength $nets] == 0} {
      flow_fail "detailed routing failed on the ECO"
    }
    puts "flow: [destroy_wires $nets] more nets lose their wires"
  }
  flow_fail "detailed routing still stops after $eco(route_tries) tries"
}

# Time the routed design
read_parasitics
flow_report_corners eco_routed
set setup [flow_slack ss max]
set hold [flow_slack ff min]
set cells_routed [flow_count_cells]
set masters_routed [inst_masters]

# Pass the routed design through when nothing fails
set round 0
if {$setup >= 0 && $hold >= 0} {
  set routed [file join $build route_detail.odb]
  set target [file join $build eco.odb]
  file copy -force $routed $target.part
  file mtime $target.part [clock seconds]
  file rename -force $target.part $target
  puts "flow: no path fails at SS or FF, route_detail.odb passes unchanged as $target"
}

while {$setup < 0 || $hold < 0} {
  if {$round == $eco(rounds)} {
    flow_fail [format "setup %.1f ps at SS, hold %.1f ps at FF after %d rounds" $setup $hold $round]
  }
  incr round
  set before [net_signatures]
  set places [inst_places]
  global_route -start_incremental

  # Repair setup at SS and hold at FF
  if {$setup < 0} {
    repair_timing -setup -setup_margin $repair(setup_margin) {*}$eco(setup_options)
  }
  if {[flow_slack ff min] < 0} {
    repair_timing -hold -hold_margin $repair(routed_hold_margin) {*}$eco(hold_options)
  }
  set padded [pad_hold_endpoints]

  # Legalize the new, resized and moved cells alone
  set locked {}
  set changed 0
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "flow: round $round placed $changed new, resized or moved cells, $padded of them delay buffers"

  # Remove the wires of every net whose pins changed or moved
  set after [net_signatures]
  set touched {}
  dict for {name connections} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $connections} {
      lappend touched [[flow_block] findNet $name]
    }
  }
  if {$changed == 0 && [llength $touched] == 0} {
    flow_fail [format "round %d changed nothing, setup %.1f ps at SS, hold %.1f ps at FF" $round $setup $hold]
  }
  set destroyed [destroy_wires $touched]
  puts "flow: round $round touched [llength $touched] nets, $destroyed of them lose their wires"

  # Route the touched nets
  global_route -end_incremental
  route_again
  set antennas [check_antennas -report_file [file join $build reports eco_antennas.rpt]]
  if {$antennas > 0} {
    repair_antennas -jumper_only
    route_again
    set antennas [check_antennas -report_file [file join $build reports eco_antennas.rpt]]
  }
  set violations [count_violations $drc_report]
  puts "flow: round $round leaves $violations routing violations and $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    flow_fail "the ECO route is not clean, see $drc_report"
  }

  # Save before extraction, which may drop the router's patches
  global_connect
  flow_check_supplies
  flow_save eco.odb

  read_parasitics
  flow_report_corners eco_round_$round
  set setup [flow_slack ss max]
  set hold [flow_slack ff min]
}

# Sum up
if {$round > 0} {
  set resized 0
  dict for {name master} [inst_masters] {
    if {[dict exists $masters_routed $name] && [dict get $masters_routed $name] ne $master} {
      incr resized
    }
  }
  set cells [flow_count_cells]
  puts [format "flow: %d rounds, %d cells (%+d), %d resized, setup %.1f ps at SS, hold %.1f ps at FF" \
    $round $cells [expr {$cells - $cells_routed}] $resized $setup $hold]
}
