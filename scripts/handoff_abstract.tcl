# Hand-off LEF abstract

source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(HANDOFF_DIR)
set work [file join $out work]
file mkdir $work [file join $out reports]

# Open the routed design
read_db [file join $::env(FLOW_FINAL) vertexer.odb]
set block [flow_block]
set die [$block getDieArea]
puts "handoff: opened [file join $::env(FLOW_FINAL) vertexer.odb]"

# Write the abstract
set raw [file join $work vertexer_abstract.lef]
write_abstract_lef $raw
puts "handoff: abstract written to $raw"

proc rect_line {indent x0 y0 x1 y1} {
  return [format "%sRECT  %s %s %s %s ;" $indent [flow_um $x0] [flow_um $y0] [flow_um $x1] [flow_um $y1]]
}

# Find the reserved stripes, sorted from west to east
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $route(reserve_layer)} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] == 0} {
  flow_fail "the design has no $route(reserve_layer) stripes"
}
puts "handoff: [llength $stripes] $route(reserve_layer) stripes in the design"

proc in_stripe {x0 x1} {
  global stripes
  foreach stripe $stripes {
    lassign $stripe left right
    if {$x0 < $right && $x1 > $left} {
      return 1
    }
  }
  return 0
}

# Collect the supply shapes on the reserved layer inside the stripes, and
# the supply ring on M8
# The grid's via stacks pass through the stripes, so their landings stay
# blocked there. The ring's M8 sides become supply pins.
set reserve_layer [[ord::get_db_tech] findLayer $route(reserve_layer)]
set stripe_shapes {}
array set ring {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $reserve_layer && [in_stripe [$shape xMin] [$shape xMax]]} {
            lappend stripe_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getTechLayer] eq $reserve_layer && [in_stripe [$box xMin] [$box xMax]]} {
        lappend stripe_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$layer eq "M8" && [$box getWireShapeType] eq "RING"} {
        lappend ring($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set stripe_shapes [lsort -unique $stripe_shapes]
puts "handoff: [llength $stripe_shapes] supply shapes inside the stripes"
foreach name [list $pdn(power_net) $pdn(ground_net)] {
  if {![info exists ring($name)]} {
    flow_fail "no M8 ring shapes on $name"
  }
  puts "handoff: [llength $ring($name)] M8 ring shapes on $name"
}

# Block the reserved layer between the stripes, full height
# Each band stops one spacing short of a stripe, where the block's own
# wires end, so that the top's wire on a stripe's outer track keeps its
# spacing to the band.
set spacing [$reserve_layer getSpacing]
set blocked {}
set x [$die xMin]
foreach stripe $stripes {
  lassign $stripe left right
  if {$left - $spacing > $x} {
    lappend blocked [list $x [$die yMin] [expr {$left - $spacing}] [$die yMax]]
  }
  set x [expr {$right + $spacing}]
}
if {$x < [$die xMax]} {
  lappend blocked [list $x [$die yMin] [$die xMax] [$die yMax]]
}

# Rewrite the abstract with the new obstructions and the M8 pins
set input [open $raw]
set lines [split [read $input] \n]
close $input
set result {}
set pin ""
set in_obs 0
set skipping 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {$skipping} {
    if {[lindex $words 0] eq "RECT" || [lindex $words 0] eq "POLYGON"} {
      continue
    }
    set skipping 0
  }
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
    }
    OBS {
      set in_obs 1
    }
    END {
      if {[llength $words] == 1 && [info exists ring($pin)] && !$in_obs} {
        lappend result "      LAYER M8 ;"
        foreach box $ring($pin) {
          lappend result [rect_line "        " {*}$box]
        }
        unset ring($pin)
      }
      if {[llength $words] == 2 && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    LAYER {
      if {$in_obs && [lindex $words 1] eq $route(reserve_layer)} {
        lappend result $line
        foreach box [concat $blocked $stripe_shapes] {
          lappend result [rect_line "     " {*}$box]
        }
        set skipping 1
        continue
      }
    }
  }
  lappend result $line
}
if {[array size ring] > 0} {
  flow_fail "no supply pin found for [array names ring]"
}

set lef [file join $out vertexer.lef]
set output [open $lef.part w]
puts -nonewline $output [join $result \n]
close $output
file rename -force $lef.part $lef
puts "handoff: wrote $lef with [llength $blocked] blocked bands and [llength $stripe_shapes] via landings on $route(reserve_layer)"

# List the stripes for the view check
set listing [open [file join $out reports reserved_stripes.txt] w]
puts $listing "# layer $route(reserve_layer), die [flow_um [$die xMax]] x [flow_um [$die yMax]] um, stripes x0 x1 in um"
foreach stripe $stripes {
  puts $listing "[flow_um [lindex $stripe 0]] [flow_um [lindex $stripe 1]]"
}
close $listing
