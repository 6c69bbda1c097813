# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
flow_open pdn.odb

set block [flow_block]
set enable_port [$block findBTerm $scan(enable_port)]
if {$enable_port eq "NULL"} {
  flow_fail "no port $scan(enable_port)"
}
set enable_net [$enable_port getNet]

# Swap each plain flop for its scan twin, keeping name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_name ""
  foreach {pattern replacement} $scan(swap) {
    if {[regsub $pattern $master_name $replacement swapped_name]} {
      set scan_name $swapped_name
      break
    }
  }
  if {$scan_name eq ""} {
    continue
  }
  set scan_master [flow_find_master $scan_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# Stop on registers that have no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $floorplan(tap_master) [$master getName]]} {
    continue
  }
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set allowed 0
  foreach pattern [concat $scan(flop_masters) $scan(clock_gates)] {
    if {[string match $pattern [$master getName]]} {
      set allowed 1
    }
  }
  if {$clocked && !$allowed} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  flow_fail "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

global_connect
flow_check_supplies
flow_save scan_swap.odb
