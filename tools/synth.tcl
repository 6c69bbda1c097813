# Vertexer synthesis

# Arguments: output folder, file list, SDC file, thread count, SLVT share limit
lassign $argv out_dir file_list sdc_file threads slvt_limit
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
file mkdir $out_dir/reports

# Read the slow-corner Liberty, memories last
# The first file sets the units, ps and fF.
puts "synthesis: reading libraries"
read_liberty {*}$env(LIBERTY)

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
  {*}[lmap memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} { string cat $platform/lef/$memory.lef }]
flow_source $platform/setRC.tcl

# Bar cells that scan, placement or timing cannot take
# Flops are kept to DFFHQNx1 to x3, which the scan flop SDFH replaces. The platform bars the fractional
# sizes for pin access, and the scan flops are inserted by the flow only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register of the source
# Registers keep their names and polarity, so the equivalence check and the sign-off check of the RTL pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# Tie constant outputs one port each
# The scan outputs are tied low until the chains are stitched, and a tie cell per port frees them one by one.
set_tie_cells -per_port

# Read the sources in file-list order
puts "synthesis: reading $file_list"
set sources {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    lappend includes {*}[lrange [split $line +] 2 end]
  } elseif {[string match -* $line] || [string match +* $line]} {
    error "synthesis: option '$line' in $file_list is not supported"
  } else {
    lappend sources $line
  }
}
close $list_file
read_rtl -top vertexer {*}[concat {*}[lmap dir $includes { list -include $dir }]] {*}$sources
link_design

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
puts "synthesis: building"
synthesize -effort high -stages $out_dir/stages

# Report results, paths and checks
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_check_types -violators > $out_dir/reports/electrical.txt
report_cell_usage > $out_dir/reports/cells.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv

# Count cells by kind and flavour
set kinds {macro 0 flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr kinds macro
    continue
  }
  switch -glob -- $master {
    DFF* - SDF* { set kind flop }
    DHL* - DLL* { set kind latch }
    ICG* { set kind clock_gate }
    BUF* - HB* { set kind buffer }
    INV* - CKINV* { set kind inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr kinds $kind
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set standard 0
dict for {kind count} $kinds {
  if {$kind ne "macro"} { incr standard $count }
}
set slvt_share [expr {double([dict get $flavours SL]) / $standard}]
set summary [open $out_dir/vertexer.cells.txt w]
puts $summary [format "%-12s %8d" standard $standard]
dict for {kind count} $kinds {
  puts $summary [format "%-12s %8d" $kind $count]
}
dict for {flavour count} $flavours {
  puts $summary [format "%-12s %8d %5.1f%%" vt_$flavour $count [expr {100.0 * $count / $standard}]]
}
puts $summary [format "%-12s %8.1f ps" worst_slack [worst_slack]]
close $summary
puts "synthesis: [dict get $kinds flop] flops, $standard cells, SLVT [format %.1f [expr {100 * $slvt_share}]]%"

write_netlist $out_dir/vertexer.v

# Refuse a netlist over the SLVT share
if {$slvt_share > $slvt_limit} {
  puts "synthesis: SLVT share [format %.3f $slvt_share] is over the limit $slvt_limit"
  exit 1
}
