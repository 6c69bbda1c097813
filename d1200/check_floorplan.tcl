# Derivative floorplan and scan check

# Run the released check on the derivative's outline
# The released check reads the released settings alone and holds the layout to the released outline.
# Its text is run here with the derivative's settings read after the released ones, and with the
# outline that those settings give, so that every other rule stays the released one.
set released [file join [file dirname [info script]] .. scripts check_floorplan.tcl]
set handle [open $released]
set check [read $handle]
close $handle

set settings_line {source [file join [file dirname [info script]] .. flow settings.tcl]}
set replacements [list \
  $settings_line "$settings_line\nsource \$::env(FLOW_SETTINGS_EXTRA)" \
  {set target_core {162.702 116.1}} {set target_core $floorplan(core_size)} \
  {set target_die {165.942 119.340}} \
    {set target_die [lmap size $floorplan(core_size) { expr {$size + 2 * $floorplan(core_margin)} }]}]
foreach {line replacement} $replacements {
  if {[llength [split [string map [list $line \x00] $check] \x00]] != 2} {
    error "check: the released check no longer holds the line '$line' once"
  }
  set check [string map [list $line $replacement] $check]
}

puts "check: the released check on the derivative's outline and settings"
eval $check
