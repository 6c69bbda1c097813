# Power of one run at the typical corner

proc power_fail {message} {
  puts "power: FAIL $message"
  exit 1
}

# Check the inputs
# An empty POWER_SAIF asks for the clock check alone, which needs no
# activity, scope or output.
foreach name {POWER_NETLIST POWER_SDC POWER_PERIOD_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
}
set clock_only [expr {![info exists ::env(POWER_SAIF)] || $::env(POWER_SAIF) eq ""}]
if {!$clock_only} {
  foreach name {POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      power_fail "$name is not set"
    }
  }
  set out $::env(POWER_OUT)
}

# Read the typical libraries
# The memories have a single typical view, which the SS flow also reads.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]]
    if {[llength $files] != 1} {
      power_fail "expected one TT library for $group $flavour, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty [file join $lib_dir $memory.lib]
}
puts "power: TT libraries read"

# Read the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design vertexer
read_sdc $::env(POWER_SDC)
puts "power: [llength [get_cells *]] instances in $::env(POWER_NETLIST)"

# Compare the clk period with the simulated one
# Power at one clock with activity simulated at another is wrong, so any
# difference over half a picosecond stops the run.
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} {
  power_fail "$::env(POWER_SDC) creates no clock clk"
}
set period_ns [expr {[get_property $clocks period] * [sta::unit_scale time] * 1e9}]
if {abs($period_ns - $::env(POWER_PERIOD_NS)) > 0.0005} {
  power_fail [format "clk period %.3f ns in %s, but the simulations run at %s ns" $period_ns $::env(POWER_SDC) $::env(POWER_PERIOD_NS)]
}
puts [format "power: clock checked, clk period %.3f ns in %s" $period_ns $::env(POWER_SDC)]
if {$clock_only} {
  exit
}

# Read the parasitics, where there are any
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power: no parasitics, so wires add no load"
}

# Annotate the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out.annotation
puts "power: activity from $::env(POWER_SAIF)"

# Report the groups
report_power -digits 4 > $out.txt
report_power -format json -digits 6 > $out.json

# Report every instance, for the breakdown by unit and clock level
report_power -instances [get_cells *] -format json -digits 9 > $out.instances.json
puts "power: report in $out.txt"
