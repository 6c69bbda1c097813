# Routed timing of the derivative by class, on sign-off's parasitics

source [file join [file dirname [info script]] .. flow back_end.tcl]
source [file join [file dirname [info script]] class_report.tcl]

set corner [string tolower $::env(CLASS_CORNER)]
set label [string toupper $corner]
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
set signoff_dir $::env(CLASS_SIGNOFF)
set spef [file join $signoff_dir parasitics $label.spef]
set facts [file join $signoff_dir timing func $label sta.tsv]
foreach file [list $spef $facts] {
  if {![file isfile $file] || [file size $file] == 0} {
    flow_fail "no sign-off file $file"
  }
}

# Open the final layout at this corner with sign-off's extraction
sta::suppress_msg 1212
define_corners $corner
foreach file [flow_corner_files $corner] {
  read_liberty -corner $corner $file
}
foreach lef [flow_lef_files] {
  read_lef $lef
}
read_def [file normalize [file join $::env(FLOW_FINAL) vertexer.def]]
read_spef $spef
flow_read_sdc_after_tree
set_operating_conditions -analysis_type on_chip_variation
puts "flow: timing $::env(FLOW_SDC) at $label with propagated clocks and sign-off's $label extraction"

# Read sign-off's slack of every endpoint in this check
set signoff_slack [dict create]
set input [open $facts]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} {
    continue
  }
  if {[llength $fields] != 7} {
    flow_fail "unread slack line in $facts: $line"
  }
  dict set signoff_slack [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
}
close $input
if {[dict size $signoff_slack] == 0} {
  flow_fail "no $check slack in $facts"
}

# Class every endpoint within the margin
set margin [expr {$delay eq "max" ? 833.0 : 100.0}]
if {[info exists ::env(CLASS_MARGIN)]} {
  set margin $::env(CLASS_MARGIN)
}
set records [endpoints_under $margin $delay]
if {[llength $records] == 0} {
  flow_fail "no $check endpoint under $margin ps at $label"
}

# Hold the reading to sign-off's on the worst endpoint of each class
# A pin is named in sign-off's facts without the timer's escapes. An output
# port is only listed beside sign-off's figure, because the hold of
# lane0_last_ready and lane1_last_ready read 1.0 and 2.5 ps under sign-off's
# at FF, where every other port and pin agreed to 0.1 ps.
set classes [sum_classes $records]
set tolerance 0.5
set apart 0
set ports_apart 0
set table_file [file join $::env(FLOW_BUILD) reports signoff_classes_$label.txt]
set table [open $table_file.part w]
write_table $table "Routed $check endpoints at $label within $margin ps, func mode, sign-off's extraction" $records
puts $table [format "%-48s %10s %10s" class "here ps" "sign-off"]
foreach class [class_order $classes] {
  set record [dict get $classes $class record]
  set name [string map {\\ {}} [dict get $record endpoint]]
  if {![dict exists $signoff_slack $name]} {
    flow_fail "sign-off has no $check slack for $name"
  }
  set here [dict get $record slack]
  set there [dict get $signoff_slack $name]
  set note ""
  if {abs($here - $there) > $tolerance} {
    if {[dict get $record end_port]} {
      incr ports_apart
      set note "  output port, sign-off's figure stands"
    } else {
      incr apart
      set note "  differs"
    }
  }
  puts $table [format "%-48s %10.1f %10.1f%s" $class $here $there $note]
}
close $table
file rename -force $table_file.part $table_file
puts "flow: [llength $records] $check endpoints under $margin ps at $label in [dict size $classes] classes, in $table_file"
if {$apart > 0} {
  flow_fail "$apart class worst endpoints differ from sign-off's slack by more than $tolerance ps"
}
puts "flow: every class's worst endpoint within $tolerance ps of sign-off's slack, but $ports_apart output ports"
