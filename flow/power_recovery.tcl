# Power recovery steps shared by both levels

# Bar every cell of the late kit update's banned list, in every flavour.
proc banned_cell_patterns {} {
  set channel [open eco/banned_cells.txt]
  set patterns {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\w+)\s+(\w+)\s*$} $line -> family name]} {
      lappend patterns ${name}_ASAP7_75t_*
    }
  }
  close $channel
  if {![llength $patterns]} {
    error "recover: no banned cell in eco/banned_cells.txt"
  }
  return $patterns
}

# Cells that may take a cell's place with less leakage, least leakage first. They have the same pins, are no
# wider, and are neither banned nor barred, since the sizing list leaves out every dont-use cell.
proc leaner_masters {master} {
  global leaner_cache
  set name [$master getName]
  if {[info exists leaner_cache($name)]} {
    return $leaner_cache($name)
  }
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  set found {}
  if {$library_cell ne ""} {
    with_output_to_variable text {report_equiv_cells $library_cell}
    set own ""
    set options {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+_ASAP7_75t_\S+)\s+[0-9.]+\s+[0-9.]+\s+([0-9.eE+-]+)\s} $line -> cell leakage]} {
        if {$cell eq $name} {
          set own $leakage
        } else {
          lappend options [list $cell $leakage]
        }
      }
    }
    set db [ord::get_db]
    foreach option [lsort -real -index 1 $options] {
      lassign $option cell leakage
      set other [$db findMaster $cell]
      if {$own ne "" && $leakage < $own && $other ne "NULL" && [$other getWidth] <= [$master getWidth]} {
        lappend found $other
      }
    }
  }
  set leaner_cache($name) $found
  return $found
}

# A cell on the clock network, one that the flow holds, or a spare keeps its master. So does every register and clock
# gate, because their clock pins load the tree, and a new master there moves the clock of other registers.
proc held_cell {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|DFF|SDF|DHL|DLL)} [$master getName]]} {
    return 1
  }
  if {[regexp {^(clkbuf_|clk_|reg_clk_root|spare_)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The pins whose timing a change of the cell moves: its outputs, and the drivers of its inputs.
proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $input] {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

# worst slack over the pins, of setup (slack_max) or hold (slack_min)
proc worst_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Give each cell the leanest master that keeps setup slack at or above the floor, and hold slack at or above the
# hold margin or where it was. Cells go in order of their setup slack, most first. Returns the changed cells
# with their old masters.
proc recover_cells {setup_floor hold_margin} {
  set block [ord::get_db_block]
  set queue {}
  set held 0
  foreach inst [$block getInsts] {
    if {[held_cell $inst]} {
      incr held
      continue
    }
    if {![llength [leaner_masters [$inst getMaster]]]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      continue
    }
    set slack [worst_pin_slack [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {$slack >= $setup_floor} {
      lappend queue [list $inst $cell $slack]
    }
  }
  puts "recover: $held cells held, [llength $queue] cells with leaner masters and setup slack over $setup_floor ps"

  set changed {}
  set tried 0
  foreach entry [lsort -real -decreasing -index 2 $queue] {
    lassign $entry inst cell
    set pins [watched_pins $cell]
    set old [$inst getMaster]
    set hold_floor [expr {min($hold_margin, [worst_pin_slack $pins slack_min])}]
    foreach master [leaner_masters $old] {
      incr tried
      replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[worst_pin_slack $pins slack_max] >= $setup_floor && [worst_pin_slack $pins slack_min] >= $hold_floor} {
        lappend changed [list $inst $old]
        break
      }
      replace_cell $cell [lindex [get_lib_cells */[$old getName]] 0]
    }
  }
  puts "recover: [llength $changed] cells changed in $tried tries"
  return $changed
}

# Give the changed cells that drive a pin over its slew or capacitance limit.
proc limit_breakers {changed} {
  set changed_insts {}
  foreach change $changed {
    dict set changed_insts [lindex $change 0] 1
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set found {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[dict exists $changed_insts $inst]} {
          dict set found $inst 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Put back the old master of every changed cell that drives a pin over its slew or capacitance limit. Timing
# alone would let the driver of a large net with much slack go to its smallest drive. Returns the changes left.
proc undo_limit_misses {changed} {
  for {set round 1} {$round <= 5} {incr round} {
    set breakers [limit_breakers $changed]
    set left {}
    foreach change $changed {
      lassign $change inst old
      if {$inst in $breakers} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$old getName]] 0]
      } else {
        lappend left $change
      }
    }
    set changed $left
    puts "recover: round $round, [llength $breakers] changed cells put back where a slew or capacitance limit broke"
    if {![llength $breakers]} {
      break
    }
  }
  return $changed
}

# Split the changes into flavour swaps, which keep the cell's layout, and resizes, which move its pins.
proc split_changes {changed} {
  set swapped {}
  set resized {}
  foreach change $changed {
    lassign $change inst old
    regsub {_ASAP7_75t_\w+$} [$old getName] {} old_base
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} new_base
    if {$old_base eq $new_base} {
      lappend swapped $change
    } else {
      lappend resized $change
    }
  }
  return [list $swapped $resized]
}

# Route the resized cells again. An incremental session of the router routes every net whose pins change in it,
# so the resizes alone are made again inside one, and the flavour swaps, which need no new wires, stay out.
proc route_resized {resized} {
  set masters {}
  foreach change $resized {
    lassign $change inst old
    dict set masters $inst [$inst getMaster]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$old getName]] 0]
  }
  global_route -start_incremental
  dict for {inst master} $masters {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  }
  global_route -end_incremental
}

# Give a changed cell whose own paths fell under the floor on the new wires, or that drives a pin over its slew or
# capacitance limit there, a faster flavour of its present size: its old flavour after a swap, the low threshold
# after a resize. Either keeps the layout. Returns the number of cells changed so.
proc restore_flavours {changed setup_floor} {
  set breakers [limit_breakers $changed]
  set restored 0
  foreach change $changed {
    lassign $change inst old
    regexp {_ASAP7_75t_(\w+)$} [$old getName] -> old_flavour
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {$inst ni $breakers &&
        [worst_pin_slack [get_pins -of_objects $cell -filter "direction == output"] slack_max] >= $setup_floor} {
      continue
    }
    set faster [expr {$flavour ne $old_flavour ? $old_flavour : "L"}]
    set library_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$faster] 0]
    if {$flavour ne $faster && $library_cell ne ""} {
      replace_cell $cell $library_cell
      incr restored
    }
  }
  return $restored
}

# Give the worst setup slack of the paths through the changed cells.
proc changed_slack {changed} {
  set worst 1e9
  foreach change $changed {
    set cell [get_cells [[lindex $change 0] getName]]
    set worst [expr {min($worst, [worst_pin_slack [get_pins -of_objects $cell -filter "direction == output"] slack_max])}]
  }
  return $worst
}

# Name the changed cells whose paths hold less than the floor, with their old and new masters.
proc changed_under {changed setup_floor} {
  set found {}
  foreach change $changed {
    lassign $change inst old
    set slack [worst_pin_slack [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {$slack < $setup_floor} {
      lappend found [format "%s %s to %s at %.2f ps" [$inst getName] [$old getName] [[$inst getMaster] getName] $slack]
    }
  }
  return $found
}

# Print the cells' leakage, total power with the macros, cell count and cell area, at the given scene or the only
# one. The macros' own leakage is fixed, so the cells' leakage is given apart.
proc report_power_line {prefix stage {scene ""}} {
  set where [expr {$scene eq "" ? "TT" : $scene}]
  set target [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_power {*}$target -digits 5}
  set cell_leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage]} {
      error "$prefix: no $group row in the power report"
    }
    set cell_leakage [expr {$cell_leakage + $leakage}]
  }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "$prefix: no total in the power report"
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: %s at %s, cell leakage %.2f uW, total power %.3f mW, %d cells, %.1f um2 of cells" $prefix $stage \
    $where [expr {$cell_leakage * 1e6}] [expr {$total * 1e3}] $cells [expr {$area / $units / $units}]]
}
