# Timing classes of the derivative

# Name a port without its bit
proc port_family {name} {
  return [regsub {\[\d+\]$} $name {}]
}

# Class of a path: clock pair, the unit that the endpoint lies in, and the kind
# A memory's clock gate is classed by its memory, since its enable comes from
# the unit that owns the memory but its timing from the memory's place.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set clocks "[get_full_name [get_property $path startpoint_clock]]>[get_full_name [get_property $path endpoint_clock]]"
  if {[$end is_top_level_port]} {
    return "$clocks port [port_family [get_full_name $end]]"
  }
  set cell [get_cells -of_objects $end]
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  if {[string match ICG* [get_property $cell ref_name]]} {
    if {[regexp {\.(u_(?:hist|trkbuf|jetmap)_\w+)\.u_clock_gate\.} $name -> memory]} {
      return "$clocks $memory memory-gate"
    }
    set kind gate
  } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind memory
  } else {
    set kind register
  }
  if {[$start is_top_level_port]} {
    set kind "$kind from [port_family [get_full_name $start]]"
  } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
    set kind "$kind from memory"
  }
  return "$clocks $unit $kind"
}

# Gather the endpoints under a slack as plain records, worst first
# Path objects are not kept, because the timer frees them at the next report.
proc endpoints_under {limit {delay max}} {
  set records {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= $limit} {
      continue
    }
    set end [get_property $path endpoint]
    lappend records [dict create class [path_class $path] slack $slack endpoint [get_full_name $end] \
                       end_port [$end is_top_level_port] start [get_full_name [get_property $path startpoint]]]
  }
  return $records
}

# Sum up each class: count, worst and total slack, and the worst record
proc sum_classes {records} {
  set classes [dict create]
  foreach record $records {
    set class [dict get $record class]
    set slack [dict get $record slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create count 0 worst $slack total 0.0 record $record]
    }
    set entry [dict get $classes $class]
    dict incr entry count
    dict set entry total [expr {[dict get $entry total] + min($slack, 0.0)}]
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry record $record
    }
    dict set classes $class $entry
  }
  return $classes
}

# Classes in order of their worst slack
proc class_order {classes} {
  return [lmap item [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class worst]}]] {
    lindex $item 0
  }]
}

proc write_table {table title records} {
  set classes [sum_classes $records]
  set total 0.0
  foreach record $records {
    set total [expr {$total + min([dict get $record slack], 0.0)}]
  }
  set worst [expr {[llength $records] ? [dict get [lindex $records 0] slack] : 0.0}]
  puts $table $title
  puts $table [format "Endpoints %d, classes %d, WNS %.1f ps, TNS %.1f ps" [llength $records] [dict size $classes] \
    $worst $total]
  puts $table [format "%-48s %5s %8s %9s  %s" class ends "WNS ps" "TNS ps" "worst endpoint <- start point"]
  foreach class [class_order $classes] {
    set entry [dict get $classes $class]
    set record [dict get $entry record]
    puts $table [format "%-48s %5d %8.1f %9.1f  %s <- %s" $class [dict get $entry count] [dict get $entry worst] \
      [dict get $entry total] [dict get $record endpoint] [dict get $record start]]
  }
  puts $table ""
}
