# Shared steps of the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
  puts "flow: settings from $::env(FLOW_SETTINGS_EXTRA)"
  source $::env(FLOW_SETTINGS_EXTRA)
}

set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
file mkdir $build [file join $build reports]
set_thread_count $::env(FLOW_THREADS)

proc flow_fail {message} {
  puts "flow: FAIL $message"
  error $message
}

proc flow_lef_files {} {
  global platform design macros
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $design(vt_suffixes) {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macros(masters) {
    lappend files $platform/lef/$master.lef
  }
  return $files
}

# Read the slow corner with every Vt, and the macros' typical views
proc flow_read_libraries {} {
  global platform design macros
  foreach vt $design(vt_suffixes) {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  foreach master $macros(masters) {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Open the checkpoint of the previous stage
proc flow_open {checkpoint} {
  global build
  flow_read_libraries
  set path [file join $build $checkpoint]
  if {![file exists $path]} {
    flow_fail "checkpoint $path is missing"
  }
  read_db $path
  puts "flow: opened $path"
}

proc flow_save {checkpoint} {
  global build
  set path [file join $build $checkpoint]
  write_db $path.part
  file rename -force $path.part $path
  puts "flow: saved $path"
}

proc flow_write_def {name} {
  global build
  set path [file join $build $name]
  write_def $path.part
  file rename -force $path.part $path
  puts "flow: wrote $path"
}

proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_dbu {} {
  return [[flow_block] getDefUnits]
}

proc flow_um {value} {
  return [expr {double($value) / [flow_dbu]}]
}

proc flow_dbu_of {microns} {
  return [expr {round($microns * [flow_dbu])}]
}

proc flow_find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  flow_fail "no site $name in the libraries"
}

proc flow_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no cell $name in the libraries"
  }
  return $master
}

# Read the SDC and stop on any warning or error, so that a constraint whose
# object matches nothing fails the stage instead of passing unseen.
proc flow_read_sdc {} {
  set sdc $::env(FLOW_SDC)
  if {![file exists $sdc]} {
    flow_fail "SDC $sdc is missing"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    flow_fail "SDC $sdc does not read: $result"
  }
  set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  if {[llength $problems] > 0} {
    flow_fail "SDC $sdc has [llength $problems] warnings or errors"
  }
  puts "flow: read $sdc cleanly"
}

# Stop on endpoints that no constraint reaches
proc flow_check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -verbose
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -nocase {unconstrained|no clock} $messages]} {
    flow_fail "some endpoints or registers are unconstrained"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on any supply pin that is not on its net
proc flow_check_supplies {} {
  global pdn
  set block [flow_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set expected [expr {$type eq "POWER" ? $pdn(power_net) : $pdn(ground_net)}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} {
          puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are not connected"
  }
  puts "flow: every supply pin is connected"
}

# Estimated wire values, with the upper straps given a resistance
proc flow_set_rc {} {
  global platform design pdn
  source $platform/$design(rc_file)
  foreach {layer resistance} $pdn(layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc flow_set_routing_layers {} {
  global route
  set_routing_layers -signal $route(signal) -clock $route(clock)
}

proc flow_set_dont_use {} {
  global place
  set_dont_use $place(dont_use)
}

proc flow_macros {} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances whose master matches a pattern, sorted by name
proc flow_insts_of {patterns} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
