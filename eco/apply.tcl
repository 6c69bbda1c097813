# ECO 1 patch on the released routed database

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] common.tcl]
flow_open_corners start.odb
flow_set_estimate
flow_read_sdc_after_tree
flow_set_dont_use
flow_set_routing_layers

set block [flow_block]
source $::env(ECO_PATCH)
puts "flow: patch of [llength $eco_cells] cells and [llength $eco_rewired] rewired pins from $::env(ECO_PATCH)"

set places [eco_places]
set before [eco_net_pins]

# List the released cells, which later rounds hold as they are
set file [open [file join $build reports released_cells.txt] w]
puts $file [join [dict keys $places] \n]
close $file
set area_before [eco_cell_area]

# Take the fill out, and keep the global routes for the incremental router
remove_fillers
global_route -start_incremental

# Add the new cells
foreach cell $eco_cells {
  lassign $cell name master
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "$name is already in the database"
  }
  odb::dbInst_create $block [flow_find_master $master] $name
}

# Connect them, on new nets or on nets the database already has
proc eco_net {name} {
  set block [flow_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    flow_fail "net $name is not in the database"
  }
  return [odb::dbNet_create $block $name]
}

foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# Move the changed register pins to their new cones
foreach entry $eco_rewired {
  lassign $entry name pin old_net new_net
  set iterm [[$block findInst $name] findITerm $pin]
  if {$old_net ne "" && [[$iterm getNet] getName] ne $old_net} {
    flow_fail "$name/$pin is on [[$iterm getNet] getName], not on $old_net"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_net]
}

# Remove the gates that now drive nothing
set removed [eco_remove_dead]
puts "flow: [llength $removed] gates left without loads are removed"

# Place each new cell at the mean of the cells it connects to, then
# legalize the new cells alone
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
eco_place_near $new_cells
eco_legalize $places

# Hang each new clock gate on the tree as the released ones hang, and
# legalize the gate and its buffer again
set clock_cells {}
foreach inst $new_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set buffer [eco_hang_gate $inst]
    lappend new_cells $buffer
    lappend clock_cells [list [$buffer getName] [[$buffer getMaster] getName]]
  }
}
eco_legalize $places
set file [open [file join $build reports clock_cells.txt] w]
foreach entry $clock_cells {
  puts $file [join $entry { }]
}
close $file
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    flow_fail "[$inst getName] is not placed"
  }
}

# Stitch the new flops into the scan chains
set new_flops {}
foreach inst $new_cells {
  if {[string match $scan(flop_masters) [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
eco_stitch $new_flops
set unloaded [eco_remove_dead]
puts "flow: [llength $unloaded] scan buffers left without loads are removed"
set removed [concat $removed $unloaded]

# Route the nets whose pins changed or moved
set touched [eco_touched_nets $before]
puts "flow: [llength $touched] nets touched, [eco_destroy_wires $touched] of them lose their wires"
global_route -end_incremental
eco_route
global_connect
flow_check_supplies

# Sum up the patch and save
# The database and DEF are saved before extraction, which may drop the
# router's patches.
set area_after [eco_cell_area]
eco_write_summary patch $places $area_before $area_after $removed
flow_save patched.odb
flow_write_def patched.def
write_verilog -remove_cells $finish(fill_cells) [file join $build patched.v]

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
flow_check_constrained_after_tree
flow_report_corners patched
