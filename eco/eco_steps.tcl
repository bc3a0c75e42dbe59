# ECO steps shared by both levels

# banned base names from the update's list
proc banned_cells {} {
  set channel [open eco/banned_cells.txt]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\w+)\s+(\w+)\s*$} $line -> family name]} {
      lappend names $name
    }
  }
  close $channel
  if {![llength $names]} {
    error "eco: no banned cell in eco/banned_cells.txt"
  }
  return $names
}

# instances of banned masters, in every flavour
# Spares keep their names and places through the ECO, so a banned spare is a fault of the spare plan, not a
# cell to replace.
proc banned_instances {block} {
  set banned [banned_cells]
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> base flavour] && $base in $banned} {
      if {[string match spare_* [$inst getName]]} {
        error "eco: spare [$inst getName] is of the banned cell $base"
      }
      lappend found $inst
    }
  }
  return $found
}

# Count instances by master, for the record.
proc count_by_master {insts} {
  set counts {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# splits and resizes from eco/replacements.txt
proc read_replacements {} {
  set channel [open eco/replacements.txt]
  set ::eco_rules {}
  set ::eco_resizes {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      resize {
        dict set ::eco_resizes [lindex $fields 1] [lindex $fields 2]
      }
      split {
        lassign $fields kind family direct joined main side main_pins side_pins
        set main_map [concat {*}[lmap pair [split $main_pins ,] {split $pair =}]]
        set side_map [concat {*}[lmap pair [split $side_pins ,] {split $pair =}]]
        dict lappend ::eco_rules $family [list [split $direct ,] [split $joined ,] $main $side $main_map $side_map]
      }
      default {
        error "eco: unread line in eco/replacements.txt: $line"
      }
    }
  }
  close $channel
}
read_replacements

# ECO repair margins on the late kit update
# Each is the specification's floor plus what the flow's extraction reads better than sign-off's on the ECO's
# routed layouts. Setup: floor 15 ps; the flow read 7.3 ps (slice) and 9.2 ps (top) worse than sign-off on
# release 1.0's ECO (measure-1), so nothing is added in the slice, but on the top's ECO with the pins of release
# 1.0 it read +15.8 ps where sign-off read -0.3 ps (top-eco-record-3), so the top adds 16.1 ps. Hold: floor 5 ps;
# on the ECO of the release 1.1 candidate
# the flow read +6.1 ps in the slice where sign-off read +3.8 ps (slice-eco-signoff-3), and +5.2 ps in the top
# where sign-off read -5.4 ps (top-eco-signoff-3), because sign-off picks the input ports' reference register
# one corner at a time. On the slice with capped clock clusters the flow read +7.4 ps where sign-off read +4.2 ps
# (power-trace-1), on a scan input's shift link, so the slice keeps 8.2 ps.
set eco_setup_margin [dict get {rtu_slice 15 rtu 31.1} $design]
set eco_hold_margin [dict get {rtu_slice 8.2 rtu 15.6} $design]

# Read the slack of each input pin of each banned gate, as the timing before the ECO left it.
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      lassign $line inst pin slack
      dict set slacks $inst $pin $slack
    }
  }
  close $channel
  return $slacks
}

# Write the setup slack at every input of every banned gate.
proc write_slacks {file block} {
  set channel [open $file w]
  foreach inst [banned_instances $block] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq "inf"} {
        set slack 1e9
      }
      puts $channel [list [$inst getName] [[$iterm getMTerm] getName] $slack]
    }
  }
  close $channel
}

# Replace every banned instance. Returns the instances that are new or resized.
proc replace_banned {block slacks} {
  set db [ord::get_db]
  set changed {}
  set resized 0
  set split 0
  foreach inst [banned_instances $block] {
    regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> base flavour
    set suffix _ASAP7_75t_$flavour

    # resize buffers and inverters in place
    if {[dict exists $::eco_resizes $base]} {
      set master [$db findMaster [dict get $::eco_resizes $base]$suffix]
      if {$master eq "NULL"} {
        error "eco: no master [dict get $::eco_resizes $base]$suffix"
      }
      # The clock branches' delay buffers are held by dont_touch, which a resize must lift for a moment.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $held
      lappend changed $inst
      incr resized
      continue
    }

    # Split a four-input gate. The choice whose direct pins hold the worst slack wins.
    regexp {^([A-Z0-9]+?)(x|xp)[0-9p]+$} $base -> family
    if {![dict exists $::eco_rules $family]} {
      error "eco: no rule for [$inst getName] of $base"
    }
    set name [$inst getName]
    set worst_pin ""
    set worst 1e12
    foreach pin [dict keys [dict get $slacks $name]] {
      set slack [dict get $slacks $name $pin]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    set choice [lindex [dict get $::eco_rules $family] 0]
    foreach option [dict get $::eco_rules $family] {
      if {$worst_pin in [lindex $option 0]} {
        set choice $option
        break
      }
    }
    lassign $choice direct joined main_cell side_cell main_map side_map

    # record the old connections, then take the gate out
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    # Build the side gate and the main gate, which keeps the old name, at the old place.
    set side_net [odb::dbNet_create $block ${name}_eco_net]
    set side [odb::dbInst_create $block [$db findMaster $side_cell$suffix] ${name}_eco_side]
    set main [odb::dbInst_create $block [$db findMaster $main_cell$suffix] $name]
    foreach new [list $side $main] {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus PLACED
    }
    foreach {pin old_pin} $side_map {
      [$side findITerm $pin] connect [dict get $nets $old_pin]
    }
    [$side findITerm Y] connect $side_net
    foreach {pin old_pin} $main_map {
      [$main findITerm $pin] connect [expr {$old_pin eq "side" ? $side_net : [dict get $nets $old_pin]}]
    }
    [$main findITerm Y] connect [dict get $nets Y]
    $side setDoNotTouch $held
    $main setDoNotTouch $held
    lappend changed $side $main
    incr split
  }
  puts "eco: $resized buffers and inverters resized, $split four-input gates split"
  return $changed
}

# Legalize the changed cells alone: every other cell is locked while the placer runs.
proc legalize_changed {block changed} {
  set keep {}
  foreach inst [$block getInsts] {
    dict set keep $inst [$inst getPlacementStatus]
  }
  foreach inst $changed {
    dict unset keep $inst
  }
  set before {}
  foreach inst $changed {
    dict set before $inst [$inst getLocation]
  }
  dict for {inst status} $keep {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $keep {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved 0
  foreach inst $changed {
    if {[dict get $before $inst] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved of [llength $changed] changed cells moved by legalization"
}

# Drop the wires of every signal net on a changed cell, so that the router lays them again.
proc unroute_changed {changed} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  set cleared 0
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [dict size $nets] nets on changed cells, $cleared of them unrouted"
  return [dict size $nets]
}

# Report setup and hold at both corners with the slew and load misses.
proc report_eco_timing {stage} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set misses [regexp -all -line {\(VIOLATED\)} $text]
  foreach scene {slow fast} {
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  puts "eco: $stage slew and capacitance misses $misses"
}

# Replace the banned cells, route, repair, fill and write the layout, its netlist and parasitics.
proc eco_round {} {
  global block build_dir signal_layers eco_hold_margin eco_setup_margin extraction_rules filler_cells physical_cells

  # Replace the banned cells, legalize them and route their nets again.
  remove_fillers
  global_route -start_incremental
  set changed [replace_banned $block [read_slacks $build_dir/slacks.tsv]]
  legalize_changed $block $changed
  unroute_changed $changed

  # Read the constraints again. Until the banned clock buffers were replaced, the tree did not reach the
  # registers, so the port budgets had no mean clock arrival to count from.
  read_constraints
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route_drc.rpt

  # timing after the replacement
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_eco_timing replaced

  # Repair setup, hold, slew and load at both corners on extracted wires.
  repair_extracted $eco_hold_margin $extraction_rules $eco_setup_margin

  # fill
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $build_dir/final_drc.rpt
  set report [open $build_dir/final_drc.rpt]
  puts "eco: [regexp -all {violation type} [read $report]] router markers after fill"
  close $report

  # Stop on any banned cell left.
  set left [banned_instances $block]
  if {[llength $left]} {
    error "eco: [llength $left] banned instances left, such as [[lindex $left 0] getName]"
  }
  puts "eco: 0 banned instances left"

  # Write the layout before extraction, which drops the router's patches.
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells $physical_cells $build_dir/final.v

  # timing on extracted wires
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/final.spef
  report_design_area
  report_eco_timing after
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
}
