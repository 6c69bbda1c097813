# Placement picture by unit

set platform $::env(FLOW_PLATFORM)
set def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$::env(FLOW_BUILD)/vertexer_placed.def"}]
set picture [file normalize $::env(FLOW_PICTURE)]
source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the kit's views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $design(vt_suffixes) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macros(masters) {
  read_lef $platform/lef/$master.lef
}
read_def $def
puts "picture: read $def"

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

# Write a picture of the given width
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $unit}] [expr {double([$die yMin]) / $unit}] \
  [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 800}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
file mkdir [file dirname $picture]
save_image -area $area -resolution $resolution $picture
if {![file exists $picture]} {
  error "no picture written"
}
puts "picture: wrote $picture"
