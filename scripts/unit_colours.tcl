# Units in colour, memories and units named

# Show cells and macro names, no wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Colour the units along the data flow, one highlight group each
set groups {
  0 {u_lane_in_l0 u_lane_in_l1}
  1 {u_hist_fill_l0 u_hist_fill_l1}
  2 {u_peak_scan}
  3 {u_track_store}
  4 {u_assoc}
  5 {u_jet_fill_l0 u_jet_fill_l1}
  6 {u_jet_search}
  7 {u_event_ctrl u_record u_axi_regs}
}
# Where an ECO's new cells are marked, they take the peak scan's colour, and
# the peak scan shares the histogram fills' colour
set mark_group 2
if {[info exists ::env(FLOW_PICTURE_MARK)] && $::env(FLOW_PICTURE_MARK) ne ""} {
  dict set groups 1 {u_hist_fill_l0 u_hist_fill_l1 u_peak_scan}
  dict set groups $mark_group {}
}
foreach {group units} $groups {
  foreach unit $units {
    select -type Inst -name "${unit}*" -highlight $group
    puts "picture: $unit in highlight group $group"
  }
}

# Name each memory by its wrapper, and each unit at the centre of its cells
set block [ord::get_db_block]
set unit [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [lindex [split [$inst getName] "./"] end-1]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] \
    $name center white 9
}
foreach {group units} $groups {
  foreach name $units {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "${name}*" [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
      }
    }
    if {$count > 0} {
      gui::add_label [expr {$x / $count / $unit}] [expr {$y / $count / $unit}] $name center white 11
    }
  }
}

# Mark the cells that an ECO added, listed one a line in a file, and name
# them at their centre
if {[info exists ::env(FLOW_PICTURE_MARK)] && $::env(FLOW_PICTURE_MARK) ne ""} {
  set file [open $::env(FLOW_PICTURE_MARK)]
  set names [split [read -nonewline $file] \n]
  close $file
  set x 0.0
  set y 0.0
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no cell $name to mark"
    }
    select -type Inst -name [string map [list "\\\[" ? "\\\]" ?] $name] -highlight $mark_group
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  gui::add_label [expr {$x / $count / $unit}] [expr {$y / $count / $unit}] $::env(FLOW_PICTURE_MARK_LABEL) center yellow 11
  puts "picture: $count cells of $::env(FLOW_PICTURE_MARK) in highlight group $mark_group"
}
