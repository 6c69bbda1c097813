# Reference registers of the port budgets

source [file join [file dirname [info script]] .. flow back_end.tcl]

set out $::env(HANDOFF_DIR)
set corner [string tolower $::env(HANDOFF_CORNER)]
set label [string toupper $corner]
set facts [file join $::env(HANDOFF_SIGNOFF) timing func $label sta.tsv]
if {![file exists $facts]} {
  flow_fail "no sign-off timing at $facts"
}

# Read sign-off's reference register of each clock
set taken {}
set input [open $facts]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set taken [lindex $fields 1] [lindex $fields 2]
  }
}
close $input
if {[dict size $taken] != 2} {
  flow_fail "$facts names reference registers for [dict keys $taken], not for clk and axi_clk"
}

# Open the routed design at this corner with sign-off's parasitics
# The wires are read before the constraints, as sign-off reads them, since
# the choice of register depends on the clock arrivals.
define_corners $corner
foreach file [flow_corner_files $corner] {
  read_liberty -corner $corner $file
}
foreach lef [flow_lef_files] {
  read_lef $lef
}
read_def [file normalize [file join $::env(FLOW_FINAL) vertexer.def]]
read_spef [file join $out vertexer_$label.spef]
flow_read_sdc_after_tree
set_operating_conditions -analysis_type on_chip_variation

# Find each clock's register and its early and late rising arrival
set table [open [file join $out reports reference_$label.txt] w]
puts $table [format "%-8s %-60s %10s %10s  %s" clock register early_ps late_ps sign-off]
set faults 0
foreach clock {clk axi_clk} {
  set choice [at_mean_arrival $clock]
  set at [lsearch -exact $choice -reference_pin]
  if {$at < 0} {
    flow_fail "no reference register for $clock"
  }
  set pin [lindex $choice $at+1]
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\)\\s+r\\s+(\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    flow_fail "cannot read the arrival of $name:\n$text"
  }
  set agrees [expr {$name eq [dict get $taken $clock] ? "same" : "differs: [dict get $taken $clock]"}]
  if {$agrees ne "same"} {
    incr faults
  }
  puts $table [format "%-8s %-60s %10.1f %10.1f  %s" $clock $name $early $late $agrees]
  puts "handoff: $label $clock reference $name, early [format %.1f $early] ps, late [format %.1f $late] ps, sign-off's register $agrees"
}
close $table
if {$faults > 0} {
  flow_fail "$faults reference registers differ from sign-off's at $label"
}
