# ECO 1 timing repair and area recovery on sign-off's parasitics

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] common.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set spef_dir $::env(ECO_SPEF)
flow_open_corners $from.odb
flow_set_rc
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

# Limits of the round
# The round holds every released cell and every net that no new cell
# touches, so repair works inside the patch alone. Its setup margin (ps)
# covers the wires that the round's new and moved cells will get, which
# sign-off's SPEF of the last layout does not hold yet. Cells are downsized
# only where their setup slack at SS keeps the reserve (ps) and hold at FF
# keeps its own.
set repair_round(setup_margin) 10
set repair_round(hold_margin) $repair(routed_hold_margin)
set repair_round(downsize_setup_reserve) 60
set repair_round(downsize_hold_reserve) 10
# The flow's hold buffers keep their sizes: a smaller buffer of this
# library is faster at their light loads, so downsizing them took about
# 25 ps off the lane inputs' paths and added as much to the hold that the
# hand-off models ask of the block's inputs.
set repair_round(downsize_keep) {clkbuf* clkload* clock_* macro_* load_slew* scan_en_buffer* scan_out_buffer* input* output* hold*}
set repair_round(area_margin) 1.0

# Annotate both corners with sign-off's extraction of the same layout
# Any warning while reading means that the SPEF does not name exactly the
# nets of this database, so the stage stops.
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
flow_report_corners ${to}_before

set block [flow_block]
set places [eco_places]
set before [eco_net_pins]
set area_before [eco_cell_area]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [flow_count_cells]

remove_fillers
global_route -start_incremental

# Drivers of the pins that break a slew or load limit
proc eco_limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set block [flow_block]
  set drivers {}
  foreach word [regexp -all -inline {\S+} $text] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers [[$other getInst] getName]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Hold the released cells as they are
# Repair may then only size the patch's cells and add buffers, so that no
# released cell grows into a neighbour and has to move.
set released [dict create]
set file [open [file join $build reports released_cells.txt]]
foreach name [split [read -nonewline $file] \n] {
  dict set released $name 1
}
close $file
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![eco_is_fill [[$inst getMaster] getName]]} {
    dict set new_names [$inst getName] 1
  }
}
# A cell over a slew or load limit on sign-off's wires, such as a cell that
# an earlier round downsized, is freed for repair with its nets
set limit_drivers [eco_limit_drivers]
foreach name $limit_drivers {
  dict set new_names $name 1
}
puts "flow: [llength $limit_drivers] drivers over a slew or load limit are freed for repair"
set held {}
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  $inst setDoNotTouch 1
  lappend held $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "flow: [llength $held] released cells and [llength $held_nets] nets held, [dict size $new_names] new or freed cells and [dict size $free_nets] nets free"

# Add the router's own repair options, kept with the tool layer
set eco(setup_options) {-skip_gate_cloning}
set eco(hold_options) {}
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
  puts "flow: repair options from $::env(FLOW_ECO_HOOK)"
}

# Repair slew, load and fanout, then setup at SS and hold at FF
repair_design
if {[flow_slack ss max] < 0} {
  repair_timing -setup -setup_margin $repair_round(setup_margin) {*}$eco(setup_options)
}
if {[flow_slack ff min] < 0} {
  repair_timing -hold -hold_margin $repair_round(hold_margin) {*}$eco(hold_options)
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts [format "flow: after repair, setup %.1f ps at SS, hold %.1f ps at FF, %+d cells" \
  [flow_slack ss max] [flow_slack ff min] [expr {[flow_count_cells] - $cells_before}]]

# Recover area by downsizing cells with slack
# Each cell with a smaller variant of its function and threshold flavour
# takes the next size down, where its output keeps the setup reserve at SS
# and the hold reserve at FF, in up to three passes. A cell whose output
# then keeps less than half the setup reserve, or misses the hold reserve,
# goes back to its released size. Cells on port paths, clock cells and the
# flow's hold buffers keep their sizes.
proc eco_smaller_variant {master_name} {
  global place smaller_cache
  if {[info exists smaller_cache($master_name)]} {
    return $smaller_cache($master_name)
  }
  set smaller_cache($master_name) ""
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $master_name -> function drive fast flavour]} {
    return ""
  }
  set drive_value [string map {p .} $drive]
  set best ""
  set best_area 0
  set own_area [eco_master_area $master_name]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $function]x(\[0-9p\]+)f?_ASAP7_75t_${flavour}\$" $name -> other]} {
        continue
      }
      set excluded 0
      foreach pattern $place(dont_use) {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      set area [eco_master_area $name]
      if {$excluded || $area >= $own_area - 1e-6} {
        continue
      }
      if {$best eq "" || $area > $best_area} {
        set best $name
        set best_area $area
      }
    }
  }
  set smaller_cache($master_name) $best
  return $best
}

proc eco_output_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# The goal is what the patch's net area exceeds its budget by, with a margin
set net_area [expr {[eco_cell_area] - $::env(ECO_START_AREA)}]
set repair_round(area_goal) [expr {$net_area - $::env(ECO_AREA_BUDGET) + $repair_round(area_margin)}]
puts [format "flow: the patch's net area is %.2f um2 against a budget of %.2f um2" $net_area $::env(ECO_AREA_BUDGET)]

# Cells between a port and the first or last register: their delays are
# the block's port timing in the hand-off models, which the ECO keeps
proc eco_port_path_cells {} {
  set block [flow_block]
  set cells [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [list $net [$bterm getIoType]]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net direction
      set key "net [$net getName] $direction"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set io [[$iterm getMTerm] getIoType]
        if {($direction eq "INPUT" && $io ne "INPUT") || ($direction eq "OUTPUT" && $io ne "OUTPUT")} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set sequential [$master isBlock]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "CLOCK"} {
            set sequential 1
          }
        }
        set visit "cell [$inst getName] $direction"
        if {$sequential || [dict exists $seen $visit]} {
          continue
        }
        dict set seen $visit 1
        dict set cells [$inst getName] 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          set other_io [[$other getMTerm] getIoType]
          if {$other_net eq "NULL" || [$other_net isSpecial]} {
            continue
          }
          if {$direction eq "INPUT" && $other_io eq "OUTPUT"} {
            lappend next [list $other_net INPUT]
          } elseif {$direction eq "OUTPUT" && $other_io eq "INPUT"} {
            lappend next [list $other_net OUTPUT]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Downsize in up to three passes, each cell one size a pass, until the
# goal is met, and remember each cell's released size
set originals [dict create]
set saved 0.0
if {$repair_round(area_goal) > 0} {
  set port_cells [eco_port_path_cells]
  puts "flow: [dict size $port_cells] cells on port paths keep their sizes"
  for {set pass 1} {$pass <= 3 && $saved < $repair_round(area_goal)} {incr pass} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed]} {
        continue
      }
      set name [$inst getName]
      set keep [dict exists $port_cells $name]
      foreach pattern $repair_round(downsize_keep) {
        if {[string match $pattern $name]} {
          set keep 1
        }
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set keep 1
        }
      }
      if {$keep} {
        continue
      }
      set smaller [eco_smaller_variant [$master getName]]
      if {$smaller eq ""} {
        continue
      }
      lassign [eco_output_slacks $inst] setup hold
      if {$setup < $repair_round(downsize_setup_reserve) || $hold < $repair_round(downsize_hold_reserve)} {
        continue
      }
      lappend candidates [list [expr {[eco_master_area [$master getName]] - [eco_master_area $smaller]}] $setup $inst $smaller]
    }
    puts "flow: pass $pass, [llength $candidates] cells could take a smaller size"

    # take the largest savings first, the most slack first among equals
    foreach candidate [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 0 $candidates]] {
      if {$saved >= $repair_round(area_goal)} {
        break
      }
      lassign $candidate saving setup inst smaller
      lassign [eco_output_slacks $inst] setup hold
      if {$setup < $repair_round(downsize_setup_reserve) || $hold < $repair_round(downsize_hold_reserve)} {
        continue
      }
      if {![dict exists $originals [$inst getName]]} {
        dict set originals [$inst getName] [list $inst [[$inst getMaster] getName]]
      }
      replace_cell [get_cells [$inst getName]] $smaller
      set saved [expr {$saved + $saving}]
    }
  }

  # undo the swaps behind an output that misses its reserve now
  proc eco_restore {inst original} {
    set saving [expr {[eco_master_area $original] - [eco_master_area [[$inst getMaster] getName]]}]
    replace_cell [get_cells [$inst getName]] $original
    return $saving
  }
  set undone 0
  dict for {name entry} $originals {
    lassign $entry inst original
    lassign [eco_output_slacks $inst] setup hold
    if {$setup < $repair_round(downsize_setup_reserve) / 2 || $hold < $repair_round(downsize_hold_reserve)} {
      set saved [expr {$saved - [eco_restore $inst $original]}]
      incr undone
    }
  }

  # undo the swaps behind a pin that breaks its slew or load limit now
  for {set pass 0} {$pass < 4} {incr pass} {
    set restored 0
    foreach name [eco_limit_drivers] {
      if {![dict exists $originals $name]} {
        continue
      }
      lassign [dict get $originals $name] inst original
      if {[[$inst getMaster] getName] ne $original} {
        set saved [expr {$saved - [eco_restore $inst $original]}]
        incr undone
        incr restored
      }
    }
    if {$restored == 0} {
      break
    }
  }
  set left [eco_limit_drivers]
  puts [format "flow: %d cells downsized, %d of them back to their size, %.2f um2 recovered, %d drivers over a slew or load limit" \
    [dict size $originals] $undone $saved [llength $left]]
}

# Legalize the new, resized and moved cells alone
eco_legalize $places

# Route the nets whose pins changed or moved
set touched [eco_touched_nets $before]
puts "flow: [llength $touched] nets touched, [eco_destroy_wires $touched] of them lose their wires"
global_route -end_incremental
eco_route
global_connect
flow_check_supplies

# Sum up the round and save
set area_after [eco_cell_area]
set removed {}
eco_write_summary $to $places $area_before $area_after $removed
flow_save $to.odb
flow_write_def $to.def

# Time the round's own extraction, for the log
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_check_constrained_after_tree
flow_report_corners $to
