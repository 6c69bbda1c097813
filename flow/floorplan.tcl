# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
foreach lef [flow_lef_files] {
  read_lef $lef
}
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design(top)
flow_read_sdc
flow_check_constrained

# Add up the cells as they will be after the scan swap
set block [flow_block]
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {pattern replacement} $scan(swap) {
    if {[regsub $pattern [$master getName] $replacement scan_name]} {
      set master [flow_find_master $scan_name]
      set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
      incr swapped
      break
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "flow: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $swapped $macro_area]

# Take the frozen outline, and report the share the cells take of it
set site [flow_find_site $design(site)]
set site_width [flow_um [$site getWidth]]
set row_height [flow_um [$site getHeight]]
lassign $floorplan(core_size) core_width core_height
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    flow_fail "core size $size is not a whole number of $step um steps"
  }
}
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "flow: core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um" $core_width $core_height \
  [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] $die_width $die_height]
puts [format "flow: cells and macros take %.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] \
  [expr {100 * $floorplan(utilization)}]]

# Make the outline and rows
initialize_floorplan -site $design(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make the routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $floorplan(tracks) {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $floorplan(m2_y_offsets) {
  make_tracks M2 -x_offset [lindex $floorplan(m2_x) 0] -x_pitch [lindex $floorplan(m2_x) 1] \
    -y_offset $y_offset -y_pitch $floorplan(m2_y_pitch)
}

# Insert the taps, which the macro stage redoes around the macros
tapcell -tapcell_master $floorplan(tap_master) -endcap_master $floorplan(tap_master) \
  -distance $floorplan(tap_distance)

flow_save floorplan.odb
