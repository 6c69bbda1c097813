# Port arcs of the routed block and of its timing model

# One session gives one side at one corner: HANDOFF_SIDE is block (the
# routed design with its SPEF) or model (the Liberty view in a wrapper).
# Both time the same ports from zero port delays without uncertainty, so
# that a setup or hold figure is the model's check at the pin and an
# output figure its clock-to-output.
set script_dir [file dirname [file normalize [info script]]]
set out $::env(HANDOFF_DIR)
set label [string toupper $::env(HANDOFF_CORNER)]
set side $::env(HANDOFF_SIDE)
set constraints [file join $out work constraints]
file mkdir [file join $out reports]

set arcs {
  setup  lane0_data[0]  clk
  setup  lane1_valid    clk
  setup  s_axi_wdata[0] axi_clk
  hold   lane0_data[0]  clk
  hold   lane1_valid    clk
  hold   s_axi_wdata[0] axi_clk
  output rec_data[0]    clk
  output rec_valid      clk
  output s_axi_rdata[0] axi_clk
  early  rec_data[0]    clk
  early  rec_valid      clk
  early  s_axi_rdata[0] axi_clk
}

proc say {message} {
  puts "handoff: $message"
}

proc slack_of {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc period_of {clock} {
  return [get_property [get_clocks $clock] period]
}

# Check time of an input, or clock-to-output of an output, in ps
proc measure {kind port clock} {
  set pin [get_ports $port]
  switch -- $kind {
    setup {
      set_input_delay 0 -clock $clock $pin
      return [expr {[period_of $clock] - [slack_of -from $pin -path_delay max]}]
    }
    hold {
      set_input_delay 0 -clock $clock $pin
      return [expr {-[slack_of -from $pin -path_delay min]}]
    }
    output {
      set_output_delay 0 -clock $clock $pin
      return [expr {[period_of $clock] - [slack_of -to $pin -path_delay max]}]
    }
    early {
      set_output_delay 0 -clock $clock $pin
      return [slack_of -to $pin -path_delay min]
    }
  }
  error "unknown arc kind $kind"
}

if {$side eq "block"} {
  # Open the routed design at this corner with its parasitics
  source [file join $script_dir .. flow back_end.tcl]
  flow_open_corners [file normalize [file join $::env(FLOW_FINAL) vertexer.odb]] [list [string tolower $label]]
  read_spef [file join $out vertexer_$label.spef]

  # Read the model's constraints without the port budgets
  set ::clock_tree_built 1
  # Take the functional constraints from the copy that the model was timed with
  set sdc_dir [file dirname [file normalize $::env(FLOW_SDC)]]
  if {[string first [file normalize $constraints] $sdc_dir] != 0} {
    flow_fail "FLOW_SDC $::env(FLOW_SDC) is not in the copied constraints $constraints"
  }
  set input [open $::env(FLOW_SDC)]
  set text [read $input]
  close $input
  set budgets {source [file join $constraints_dir common_interfaces.tcl]}
  if {[string first $budgets $text] < 0} {
    flow_fail "the functional constraints no longer source the port budgets as expected"
  }
  # Write it beside the original, which finds the common files from its own folder
  set measure_sdc [file join $sdc_dir measure_func.sdc]
  set output [open $measure_sdc w]
  puts -nonewline $output [string map [list $budgets ""] $text]
  close $output
  read_sdc $measure_sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  say "block at $label: routed design, its SPEF and the model's constraints"

  set results [open [file join $out reports arcs_${label}_block.txt] w]
  foreach clock {clk axi_clk} {
    puts $results "period $clock [period_of $clock]"
  }
  foreach {kind port clock} $arcs {
    set value [measure $kind $port $clock]
    say [format "%-6s %-15s %-8s %7.1f ps" $kind $port $clock $value]
    puts $results "$kind $port $clock $value"
  }
  close $results
  exit
}

# Read the block's figures of this corner, with the clock periods
set block_file [file join $out reports arcs_${label}_block.txt]
if {![file exists $block_file]} {
  error "no block figures in $block_file: run the block side first"
}
set input [open $block_file]
array set period {}
array set block_value {}
foreach line [split [read $input] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq "period"} {
    set period([lindex $line 1]) [lindex $line 2]
  } elseif {[llength $line] == 4} {
    set block_value([lrange $line 0 2]) [lindex $line 3]
  }
}
close $input

# Wrap the model in a top with the block's ports
set netlist [open [file join $::env(FLOW_FINAL) vertexer.v]]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] > 0 && [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
    break
  }
}
close $netlist
set wrapper [file join $out work model_top.v]
set output [open $wrapper w]
puts $output "module vertexer_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  vertexer u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $output "endmodule"
close $output

# Read the model with the drivers' cells of the same corner
set platform $::env(FLOW_PLATFORM)
read_liberty [file join $out vertexer_$label.lib]
foreach vt {RVT} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${label}_nldm_*.lib*] 0]
}
read_verilog $wrapper
link_design vertexer_top
say "model at $label: [file join $out vertexer_$label.lib] in $wrapper"

# Constrain the wrapper as the block was measured
foreach clock {clk axi_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Derate the block as the top derates its cells
# The model's clock-to-output arcs are nominal, while its checks already
# carry the block's own derates, so the cell and net derates are set here
# and no check derate.
source [file join $script_dir .. flow settings.tcl]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind [expr {1.0 - $report(ocv)}]
  set_timing_derate -late $kind [expr {1.0 + $report(ocv)}]
}
set constraints_dir $constraints
source [file join $constraints common_ports.tcl]

# Compare
set table [open [file join $out reports arcs_$label.txt] w]
set header [format "%-6s %-15s %-8s %9s %9s %7s" arc port clock model block diff]
puts $table $header
say $header
set worst 0.0
foreach {kind port clock} $arcs {
  set model [measure $kind $port $clock]
  set block $block_value([list $kind $port $clock])
  set difference [expr {$model - $block}]
  set worst [expr {max($worst, abs($difference))}]
  set row [format "%-6s %-15s %-8s %9.1f %9.1f %7.1f" $kind $port $clock $model $block $difference]
  puts $table $row
  say $row
}
close $table
say [format "largest difference at %s: %.1f ps" $label $worst]
