# Back-end settings and corners

source [file join [file dirname [info script]] common.tcl]

# Corners
# Setup is repaired and judged at SS and hold at FF. The memories have a
# typical view only, which serves both corners.
set corners(names) {ss ff}
set corners(ss) SS
set corners(ff) FF
set corners(tt) TT
set corners(cell_groups) {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
  SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz}

# Clock tree
# Buffers are LVT for a shorter insertion delay, which leaves less of the
# tree to on-chip variation. The router takes the trunks on M4 to M7 and
# the leaves on the signal layers, M2 to M7, so a single clock wire value
# takes the mean of M2 to M7, which lies within a few percent of the routed
# mix. The router's own estimate, where the tools name one, replaces it.
# The trunk rule doubles the spacing only, as M4 to M7 take no width
# between the minimum and 0.12 um.
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(max_skew) 20
# Tree buffers sized down after the build, to the smallest that keeps the
# delay to their registers within this much (ps at SS and at FF)
set cts(resize_from) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(resize_to) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts(resize_tolerance) {1.5 1.0}
set cts(wire_layers) {M2 M3 M4 M5 M6 M7}
set cts(trunk_rule) clock_trunk
set cts(trunk_spacing) *2
# The trees are balanced when their mean register arrivals at SS lie this
# close, and a delay buffer is added at the root of the earlier one until then.
set cts(balance_tolerance) 6
set cts(balance_buffer) BUFx4_ASAP7_75t_L
set cts(balance_sizes) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set cts(balance_limit) 12
# Each macro gets its own clock buffer on a branch of its own from the clock
# root. The macros are clocked this much (ps at SS) ahead of the registers,
# about 35 ps at FF, which covers most of their 55 ps of hold. The buffer in
# front of a macro drives its two clock pins (50 fF). The branch's root
# buffer drives only the memory gates beside it.
set cts(macro_buffer) BUFx12f_ASAP7_75t_L
set cts(macro_root_buffer) BUFx8_ASAP7_75t_L
set cts(macro_advance) 60
# Branch repeaters, their spacing (um) and the most delay buffers a chain.
# Behind a memory gate a line needs strong stages far apart to meet the
# advance, since the gate adds about 40 ps.
set cts(macro_repeater) BUFx12f_ASAP7_75t_L
set cts(macro_repeater_distance) 100
# A memory's own clock gate stands at the root of its line (root), so that
# the line stops with the macro, or in front of the macro (front)
set cts(memory_gate_place) root
set cts(macro_delay_limit) 24

# Repair
set repair(setup_margin) 10
set repair(hold_margin) 10
set repair(hold_buffer_percent) 20
set repair(routed_hold_margin) 3

# Global routing
set groute(adjustment) 0.25
set groute(congestion_iterations) 100

# Finish
# Each threshold flavour has its own implant, so each gets its own fill
set finish(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Clock report
# Largest skew, in ps at any corner, between the registers of one clock and
# between those of both clocks taken together
set clock_report(limit) 30

proc flow_corner_files {corner} {
  global platform design corners macros
  set files {}
  foreach vt $design(vt_suffixes) {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group $corners(cell_groups) {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag @ $corners($corner)] $group]
    }
  }
  foreach master $macros(masters) {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

# Open a checkpoint with the libraries of each corner, one scene each
proc flow_open_corners {checkpoint {names ""}} {
  global build corners
  if {$names eq ""} {
    set names $corners(names)
  }
  define_corners {*}$names
  foreach corner $names {
    foreach file [flow_corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  set path [file join $build $checkpoint]
  if {![file exists $path]} {
    flow_fail "checkpoint $path is missing"
  }
  read_db $path
  puts "flow: opened $path at corners $names"

  # Build the timing graph before the constraints are read. The kit's FF
  # view of XOR2x2 and XNOR2x2 has an arc that the SS view lacks, and its
  # warning would otherwise fail the constraint check.
  sta::redirect_string_begin
  report_worst_slack -max
  puts -nonewline [sta::redirect_string_end]
}

# Estimated wire values of the back end, then the tools' own estimate
# Every stage from the tree on times its estimates as extraction will, so
# that the trees balanced here stay balanced once routed.
proc flow_set_estimate {} {
  global cts
  flow_set_rc
  set_wire_rc -clock -layers $cts(wire_layers)
  if {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE) ne ""} {
    source $::env(FLOW_ESTIMATE)
    puts "flow: estimates from $::env(FLOW_ESTIMATE)"
  }
}

# Set sign-off's derates, whether or not the constraints set them
proc flow_set_derates {} {
  global report macros
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind [expr {1.0 - $report(ocv)}]
    set_timing_derate -late $kind [expr {1.0 + $report(ocv)}]
  }
  foreach master $macros(masters) {
    set cells [get_lib_cells */$master]
    set_timing_derate -early -cell_delay [expr {1.0 - $report(macro_ocv)}] $cells
    set_timing_derate -late -cell_delay [expr {1.0 + $report(macro_ocv)}] $cells
    set_timing_derate -late -cell_check [expr {1.0 + $report(macro_ocv)}] $cells
  }
}

# Read the constraints behind a built tree, so that the port budgets
# count from the registers' mean clock arrival
proc flow_read_sdc_after_tree {} {
  set ::clock_tree_built 1
  flow_read_sdc
  flow_set_derates
}

# Stop on endpoints that no constraint reaches
# An input port that drives nothing is listed once its delay has a
# reference pin, although no path starts there, so it is passed over.
proc flow_check_constrained_after_tree {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -verbose
  set messages [sta::redirect_string_end]
  set faults {}
  foreach line [split $messages \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set port [[flow_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      continue
    }
    lappend faults $name
  }
  if {[llength $faults] > 0} {
    puts -nonewline $messages
    flow_fail "[llength $faults] endpoints or registers are unconstrained, such as [lrange $faults 0 4]"
  }
  puts "flow: every endpoint is constrained"
}

proc flow_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc flow_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Latency of each register's rising clock edge at one corner, midway
# between early and late, without macros and clock gates
proc flow_register_latencies {clock corner} {
  global macros scan
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match $scan(clock_gates) $master] || $master in $macros(masters)} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early]} {
      dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

proc flow_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print setup at SS and hold at FF, and write the worst paths
proc flow_report_corners {stage} {
  global build report
  set path [file join $build reports ${stage}_timing.rpt]
  report_checks -path_delay max -scenes ss -group_path_count $report(paths) -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $path
  report_checks -path_delay min -scenes ff -group_path_count $report(paths) -format full_clock_expanded \
    -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts [format "flow: %s setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" \
    $stage [flow_slack ss max] [flow_tns ss max] [flow_slack ff min] [flow_tns ff min]]
  puts "flow: $stage timing in $path"
}

proc flow_reserved_stripes {} {
  global route
  set stripes 0
  foreach obstruction [[flow_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $route(reserve_layer)} {
      incr stripes
    }
  }
  return $stripes
}

proc flow_count_cells {} {
  global floorplan
  set cells 0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $floorplan(tap_master) [$master getName]]} {
      incr cells
    }
  }
  return $cells
}
