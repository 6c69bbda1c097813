# Floorplan and scan check

set platform $::env(FLOW_PLATFORM)
set def [expr {[info exists ::env(FLOW_CHECK_DEF)] ? $::env(FLOW_CHECK_DEF) : "$::env(FLOW_BUILD)/vertexer_placed.def"}]
source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the plan, and the tolerances of this check
set target_utilization 0.52
set target_aspect 1.4
set target_core {162.702 116.1}
set target_margin 1.62
set target_die {165.942 119.340}
set target_chains 40
set target_top_layer M7
set target_reserve [expr {1.0 / 3}]
set utilization_tolerance 0.03
set aspect_tolerance 0.01
set reserve_tolerance 0.01

set faults 0
proc fault {message} {
  global faults
  puts "check: FAULT $message"
  incr faults
}

# Hold the settings to the plan
foreach {name setting target} [list \
  utilization $floorplan(utilization) $target_utilization \
  aspect $floorplan(aspect) $target_aspect \
  chains $scan(chains) $target_chains \
  reserve [expr {1.0 / $route(reserve_period)}] $target_reserve] {
  if {abs($setting - $target) > 1e-6} {
    fault "the $name setting $setting differs from the plan's $target"
  }
}

if {$floorplan(core_size) ne $target_core || $floorplan(core_margin) != $target_margin} {
  fault "the outline settings $floorplan(core_size) with margin $floorplan(core_margin) differ from the frozen outline"
}

# Read the kit's views and the placed design
if {![file exists $def]} {
  error "check: no placed design at $def"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $design(vt_suffixes) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macros(masters) {
  read_lef $platform/lef/$master.lef
}
read_def $def
puts "check: read $def"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDefUnits]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# Utilization: cells, taps and macros over the core
set area 0.0
set macro_insts {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fault "[$inst getName] is not placed"
  }
}
# An ECO on the routed database is judged on the placed design it started
# from plus its own net placed area, since the routed database also holds
# the trees and hold buffers.
if {[info exists ::env(FLOW_CHECK_ADDED_AREA)] && $::env(FLOW_CHECK_ADDED_AREA) ne ""} {
  set added $::env(FLOW_CHECK_ADDED_AREA)
  if {![string is double -strict $added]} {
    error "check: the added area '$added' is not a number"
  }
  puts [format "check: placed area %.2f um2 plus %.2f um2 of the ECO's net placed area" $area $added]
  set area [expr {$area + $added}]
}
set utilization [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
# The outline is frozen at the target share of the frozen netlist, so only
# growth is a fault. Taps and scan buffers add about two points.
puts [format "check: utilization %.1f%%, target %.0f%% plus at most %.0f points" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$utilization - $target_utilization > $utilization_tolerance} {
  fault "utilization is over its target"
}

# Aspect of the core, width over height
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "check: core %.2f x %.2f um, aspect %.3f, target %.2f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $target_aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fault "aspect is off its target"
}

# Outline: the frozen core and die, to the database unit
lassign $target_core core_width core_height
lassign $target_die die_width die_height
set frozen [list \
  die [list 0 0 $die_width $die_height] \
  core [list $target_margin $target_margin [expr {$target_margin + $core_width}] [expr {$target_margin + $core_height}]]]
foreach {name box} [list die $die core $core] {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted {}
  foreach value [dict get $frozen $name] {
    lappend wanted [expr {round($value * $unit)}]
  }
  puts [format "check: %s %.3f %.3f %.3f %.3f um" $name {*}[lmap value $found {um $value}]]
  if {$found ne $wanted} {
    fault [format "the %s is not the frozen %.3f %.3f %.3f %.3f um" $name {*}[dict get $frozen $name]]
  }
}

# Macros: column, orientation, pin edge and keep-outs
lassign $macros(halo) halo_x halo_y
set expected {}
foreach {column orient facing grouping patterns} $macros(columns) {
  foreach pattern $patterns {
    set found {}
    foreach inst $macro_insts {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fault "pattern $pattern matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    dict set expected $inst [list $column $orient $facing $grouping]
  }
}
foreach inst $macro_insts {
  if {![dict exists $expected $inst]} {
    fault "macro [$inst getName] is in no column"
    continue
  }
  lassign [dict get $expected $inst] column orient facing grouping
  if {[$inst getOrient] ne $orient} {
    fault "macro [$inst getName] is [$inst getOrient], not $orient"
  }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pins_x [$pin_box xMin] [$pin_box xMax]
    }
  }
  set pins_x [lsort -integer $pins_x]
  set width [$box dx]
  if {[lindex $pins_x end] - [$box xMin] < $width / 4} {
    set side west
  } elseif {[$box xMax] - [lindex $pins_x 0] < $width / 4} {
    set side east
  } else {
    set side none
  }
  if {$side ne $facing} {
    fault "macro [$inst getName] pins face $side, not $facing"
  }
  if {[um [$box xMin]] < $core_x0 || [um [$box yMin]] < $core_y0 || [um [$box xMax]] > $core_x1 || [um [$box yMax]] > $core_y1} {
    fault "macro [$inst getName] lies outside the core"
  }
  puts [format "check: %-28s %-7s %-3s pins %-5s at %.2f %.2f" [$inst getName] $column [$inst getOrient] $side \
    [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs: no cell and no other macro inside a macro's halo, but for
# macros of one stack, which may abut
proc stack_of {inst} {
  global expected
  if {![dict exists $expected $inst]} {
    return ""
  }
  lassign [dict get $expected $inst] column orient facing grouping
  return [expr {$grouping eq "stack" ? $column : ""}]
}
proc overlap {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]}]
}
set keepouts {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend keepouts [list $inst [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
set intruders 0
foreach keepout $keepouts {
  lassign $keepout owner x0 y0 x1 y1
  foreach inst [concat $cells $macro_insts] {
    if {$inst eq $owner} {
      continue
    }
    if {[stack_of $owner] ne "" && [stack_of $owner] eq [stack_of $inst] && ![overlap $owner $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      if {$intruders < 5} {
        fault "[$inst getName] lies in the keep-out of [$owner getName]"
      }
      incr intruders
    }
  }
}
puts "check: $intruders instances in macro keep-outs"
if {$intruders >= 5} {
  fault "$intruders instances in macro keep-outs in all"
}

# Pin sides: each port on the edge of its group
proc edge_of {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return none
  }
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return none
}
# The plan's edges, which the pin settings must follow too
set sides {
  lane0_* west lane1_* west rec_* east s_axi_* north
  clk north axi_clk north rst_n north axi_rst_n north scan_* south
}
foreach edge {west east north south} {
  foreach {patterns from to} $pins($edge) {
    foreach pattern $patterns {
      foreach {plan_pattern plan_edge} $sides {
        if {[string match $plan_pattern [string trimright $pattern *]] && $plan_edge ne $edge} {
          fault "the pin settings put $pattern on the $edge edge, not $plan_edge"
        }
      }
    }
  }
}
set top_layer [[$tech findLayer $target_top_layer] getRoutingLevel]
set port_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {pattern edge} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set want $edge
    }
  }
  set edge [edge_of $bterm]
  if {$want eq "" || $edge ne $want} {
    fault "port [$bterm getName] is on the $edge edge, not '$want'"
    incr port_faults
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "check: [llength [$block getBTerms]] ports checked, $port_faults on a wrong edge"

# Lane 0 on the north half of the west edge, lane 1 on the south half
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || ![string match lane?_* $name]} {
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set north [expr {[$box yMin] > $middle}]
  if {[string match lane0_* $name] != $north} {
    fault "port $name is on the wrong half of the west edge"
  }
}

# Macro columns in the plan's order from west to east
set previous_x ""
foreach {column orient facing grouping patterns} $macros(columns) {
  set column_x ""
  dict for {inst entry} $expected {
    if {[lindex $entry 0] eq $column} {
      set column_x [[$inst getBBox] xMin]
    }
  }
  if {$column_x ne "" && $previous_x ne "" && $column_x <= $previous_x} {
    fault "column $column is not east of the one before"
  }
  set previous_x $column_x
}
foreach {column plan} {hist {R0 west} track_a {MY east} track_b {R0 west} jet_0 {MY east} jet_1 {R0 west}} {
  set index [lsearch -exact $macros(columns) $column]
  if {$index < 0 || [lrange $macros(columns) [expr {$index + 1}] [expr {$index + 2}]] ne $plan} {
    fault "the settings of column $column differ from the plan's $plan"
  }
}

# Routing layers: signals end at the top layer, and the reserved stripes
# cover the share of its tracks that the top's buses need
foreach range [list $route(signal) $route(clock)] {
  set highest [lindex [split $range -] 1]
  if {[[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    fault "routing reaches $highest"
  }
}
set reserve_layer [$tech findLayer $target_top_layer]
lassign [[$block findTrackGrid $reserve_layer] getGridPatternX 0] origin tracks pitch
set width [$reserve_layer getWidth]
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserve_layer && [$box dy] >= [$die dy]} {
    incr blocked [expr {([$box dx] - $width) / $pitch + 1}]
  }
}
set share [expr {double($blocked) / $tracks}]
set target $target_reserve
puts [format "check: %d of %d %s tracks (%.1f%%) kept free for the top, target %.1f%%" $blocked $tracks \
  $target_top_layer [expr {100 * $share}] [expr {100 * $target}]]
if {abs($share - $target) > $reserve_tolerance} {
  fault "the $target_top_layer reservation is off its target"
}

# Scan chains: trace each from scan_in[i] to scan_out[i]
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}
proc driver_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $other]
    }
  }
  return ""
}

# Port behind a clock or data pin, through single-input cells and clock gates
proc root_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_pin $iterm] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set next ""
    set inputs {}
    foreach candidate [$inst getITerms] {
      set mterm [$candidate getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        set next $candidate
      }
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $candidate
      }
    }
    if {$next eq "" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc is_scan_flop {inst} {
  global scan
  foreach pattern $scan(flop_masters) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Next stop after a net: the SI pin of a scan flop or the scan output,
# found through buffers and lockup latches. Returns the stop, the flop and
# whether a latch was passed.
proc next_stop {net out_net} {
  global scan
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set later {}
    foreach entry $frontier {
      lassign $entry current latched
      if {$current eq $out_net} {
        return [list out "" $latched]
      }
      foreach iterm [loads $current] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst $latched]
          }
          continue
        }
        set outputs {}
        set inputs 0
        foreach candidate [$inst getITerms] {
          set mterm [$candidate getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $candidate
          } else {
            incr inputs
          }
        }
        set is_latch [string match $scan(lockup_latch) [[$inst getMaster] getName]]
        if {[llength $outputs] == 1 && ($inputs == 1 || $is_latch) && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend later [list [[lindex $outputs 0] getNet] [expr {$latched || $is_latch}]]
        }
      }
    }
    set frontier $later
  }
  return [list none "" 0]
}

set scan_flops 0
foreach inst $cells {
  incr scan_flops [is_scan_flop $inst]
}
set lengths {}
set chained 0
for {set index 0} {$index < $target_chains} {incr index} {
  set in_port [$block findBTerm "$scan(in_port)\[$index\]"]
  set out_port [$block findBTerm "$scan(out_port)\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    fault "chain $index has no scan ports"
    continue
  }
  set out_net [$out_port getNet]
  set net [$in_port getNet]
  set length 0
  set last ""
  set last_clock ""
  while 1 {
    lassign [next_stop $net $out_net] kind flop latched
    if {$kind ne "flop"} {
      break
    }
    set clock [root_port [$flop findITerm CLK]]
    if {$last ne "" && $clock ne $last_clock && !$latched} {
      fault "chain $index passes from $last_clock to $clock without a lockup latch"
    }
    incr length
    set last $flop
    set last_clock $clock
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      set kind none
      break
    }
  }
  if {$kind ne "out"} {
    fault "chain $index breaks after $length flops"
    continue
  }
  if {$last ne "" && [root_port [$last findITerm D]] in $scan(async_inputs)} {
    fault "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "check: [llength $lengths] chains of $shortest to $longest flops, $chained of $scan_flops scan flops"
  if {$longest - $shortest > 1} {
    fault "chain lengths differ by more than one"
  }
}
if {[llength $lengths] != $target_chains} {
  fault "[llength $lengths] chains traced, not $target_chains"
}
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

if {$faults > 0} {
  error "check: $faults faults"
}
puts "check: PASS"
