# Layout picture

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

# Show macros, pins and the cell density
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/StdCells/*" visible false

# Show the routing of a routed design, the units of a placed one, or else
# the placement density
if {[info exists ::env(FLOW_PICTURE_ROUTED)] && $::env(FLOW_PICTURE_ROUTED)} {
  gui::set_display_controls "Layers/M4" visible false
  foreach layer {M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} elseif {[info exists ::env(FLOW_PICTURE_UNITS)] && $::env(FLOW_PICTURE_UNITS)} {
  source [file join [file dirname [info script]] unit_colours.tcl]
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
}

# Write a picture of the given width
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDefUnits]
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
