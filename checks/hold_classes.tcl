# Hold path classes

# Classes in the order in which a path is given one. A path between the levels counts there first, whatever
# it ends on.
set hold_class_names {into_slice out_of_slice unit_input unit_output sram_input scan_shift inside}
set hold_class_titles {
  into_slice   "top to slice pins"
  out_of_slice "slice pins to the top"
  unit_input   "unit input ports"
  unit_output  "unit output ports"
  sram_input   "SRAM inputs"
  scan_shift   "scan shift links"
  inside       "other paths inside the level"
}

proc is_port {pin} {
  expr {[get_property $pin is_port] eq "1"}
}

proc pin_master {pin} {
  if {[is_port $pin]} {
    return ""
  }
  get_property [get_cells -of_objects $pin] ref_name
}

# Give the class of a path from its start and end pins. At the slice level the ports face the top, at the
# top level they are the unit's own.
proc hold_class {level start end} {
  set start_master [pin_master $start]
  set end_master [pin_master $end]
  if {$level eq "slice"} {
    if {[is_port $end]} {
      return out_of_slice
    }
    if {[is_port $start]} {
      return into_slice
    }
  } else {
    if {$end_master eq "rtu_slice"} {
      return into_slice
    }
    if {$start_master eq "rtu_slice"} {
      return out_of_slice
    }
    if {[is_port $start]} {
      return unit_input
    }
    if {[is_port $end]} {
      return unit_output
    }
  }
  if {[string match fakeram* $end_master]} {
    return sram_input
  }
  if {[string match SDF* $end_master] && [get_property $end lib_pin_name] eq "SI"} {
    return scan_shift
  }
  return inside
}

# The first class in hold_class_names order among several paths.
proc first_class {classes} {
  global hold_class_names
  foreach name $hold_class_names {
    if {$name in $classes} {
      return $name
    }
  }
  return inside
}

# Find the level from the design: the top holds slice instances.
proc design_level {} {
  expr {[llength [get_cells -quiet -filter "ref_name == rtu_slice" *]] > 0 ? "top" : "slice"}
}

# Count the hold buffers by the class of the paths through them. A buffer whose cone reaches several classes
# takes the first, and one that reaches no timed endpoint counts as inside.
proc hold_buffer_classes {level buffers} {
  global hold_class_names
  set counts [dict create]
  foreach name $hold_class_names {
    dict set counts $name 0
  }
  set done 0
  foreach buffer $buffers {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set starts [get_fanin -to $input -startpoints_only -flat]
    set ends [get_fanout -from $output -endpoints_only -flat]
    set classes {}
    foreach start $starts {
      foreach end $ends {
        if {$end eq $output} continue
        lappend classes [hold_class $level $start $end]
      }
    }
    dict incr counts [first_class [lsort -unique $classes]]
    if {[incr done] % 1000 == 0} {
      puts "hold buffers: $done of [llength $buffers] classified"
    }
  }
  return $counts
}

# Report the hold slack of every endpoint below the margin, by class: the count below the margin, the count
# below zero and the worst slack. The search takes the margin in the user's unit, ps, and gives slack in seconds.
proc hold_slack_classes {level margin label} {
  global hold_class_names hold_class_titles
  set table [dict create]
  foreach name $hold_class_names {
    dict set table $name [list 0 0 {}]
  }
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set class [hold_class $level [$path_end startpoint] [$path_end pin]]
    lassign [dict get $table $class] below negative worst
    incr below
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    dict set table $class [list $below $negative $worst]
  }
  puts "hold slack: $label, $level, [llength $ends] endpoints below $margin ps"
  foreach name $hold_class_names {
    lassign [dict get $table $name] below negative worst
    set worst_text [expr {$worst eq {} ? "-" : [format "%.1f ps" $worst]}]
    puts [format "hold slack: %s, %-30s %6d below %s ps, %6d negative, worst %s" $label \
      [dict get $hold_class_titles $name] $below $margin $negative $worst_text]
  }
  return $table
}
