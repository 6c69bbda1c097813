# ECO 2 port loads and slew margins

source [file join [file dirname [info script]] .. .. flow back_end.tcl]
source [file join [file dirname [info script]] .. common.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set spef_dir $::env(ECO_SPEF)
flow_open_corners $from.odb
flow_set_rc
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

# Annotate both corners with sign-off's extraction of the same layout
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
    flow_fail "SPEF $spef does not match $from.odb"
  }
  puts "flow: read $spef for corner $corner"
}

set block [flow_block]
set places [eco_places]
set before [eco_net_pins]
set area_before [eco_cell_area]
remove_fillers
global_route -start_incremental

# Move logic off the input ports
# An input port with an input buffer must drive buffers and inverters
# alone. The cone stage hangs new pins on the port net itself, so each such
# pin moves to the net of the buffer tree behind the port whose driver is
# nearest.
set moved_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[eco_is_buffer [$iterm getInst]]} {
      lappend buffers $iterm
    } elseif {![string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $buffers] == 0 || [llength $others] == 0} {
    continue
  }
  set tree {}
  foreach buffer $buffers {
    foreach tree_net [eco_buffer_tree [[[$buffer getInst] findITerm Y] getNet]] {
      lappend tree $tree_net [[[eco_driver $tree_net] getInst] getLocation]
    }
  }
  foreach iterm $others {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach {tree_net location} $tree {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tree_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from port [$bterm getName] to [$best getName]"
    incr moved_pins
  }
}
puts "flow: $moved_pins pins moved off input ports"

# Give drivers near their slew limit a larger size in place
# Sign-off holds every pin to the kit's 320 ps, and it and this timer read
# the same parasitics a little apart. The stages after this one reroute the
# nets at the memories' edges, which moved an inverter from under 98% of the
# limit to 321 ps, so a driver within 5% of the limit here takes the next
# size where its row has room, and no other cell moves. The limit is in ps,
# the unit of the constraints.
set slew_limit 320
set slew_margin 0.95
set_max_transition [expr {$slew_margin * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach word [regexp -all -inline {\S+} $text] {
  set iterm [$block findITerm $word]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [eco_driver [$iterm getNet]]
  if {$driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
    lappend drivers [$driver getInst]
  }
}
puts "flow: [llength $drivers] drivers within 5% of their slew limit"

proc eco_larger_variant {master_name} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $master_name -> function drive fast flavour]} {
    return ""
  }
  set own [string map {p .} $drive]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${function}x(\[0-9p\]+)${fast}_ASAP7_75t_${flavour}\$" [$master getName] -> other]} {
        continue
      }
      set other [string map {p .} $other]
      if {$other > $own && ($best eq "" || $other < $best_drive)} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  return $best
}

# Room to the right of a cell in its row, up to the next cell
proc eco_room {inst} {
  lassign [$inst getLocation] x y
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  set next ""
  foreach other [[flow_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] >= $x} {
      if {$next eq "" || [$box xMin] < $next} {
        set next [$box xMin]
      }
    }
  }
  return [expr {$next eq "" ? 1e9 : $next - $right}]
}

set resized {}
foreach inst $drivers {
  set larger [eco_larger_variant [[$inst getMaster] getName]]
  if {$larger eq ""} {
    flow_fail "[$inst getName] has no larger size"
  }
  set grow [expr {[[flow_find_master $larger] getWidth] - [[$inst getMaster] getWidth]}]
  if {[eco_room $inst] < $grow} {
    flow_fail "[$inst getName] has no room in its row for $larger"
  }
  puts "flow: [$inst getName] from [[$inst getMaster] getName] to $larger"
  replace_cell [get_cells [$inst getName]] $larger
  lappend resized $inst
}
eco_legalize $places

# Route the nets whose pins changed
set touched [eco_touched_nets $before]
puts "flow: [llength $touched] nets touched, [eco_destroy_wires $touched] of them lose their wires"
global_route -end_incremental
eco_route
global_connect
flow_check_supplies

# Sum up the stage and save
set area_after [eco_cell_area]
eco_write_summary $to $places $area_before $area_after {}
flow_save $to.odb
flow_write_def $to.def

# Time the stage's own extraction, for the log
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_check_constrained_after_tree
flow_report_corners $to
