# Metal-only change on a routed layout

set level $::env(TRIAL_LEVEL)
source flow/$level/settings.tcl
if {$level eq "slice"} {
  set_thread_count $thread_count
}
set start_dir $::env(TRIAL_START)
set changes $::env(TRIAL_CHANGES)
set spare_inverters [expr {[info exists ::env(TRIAL_SPARE_INVERTERS)] ? $::env(TRIAL_SPARE_INVERTERS) : {}}]
set spare_gate [expr {[info exists ::env(TRIAL_SPARE_GATE)] ? $::env(TRIAL_SPARE_GATE) : {}}]

# Report the wall time of a step and start the next.
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "trial: %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Report setup and hold at both corners.
proc report_trial_timing {stage} {
  foreach scene {slow fast} {
    puts [format "trial: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# updated kit, the copy of the routed database and its constraints
read_kit_corners
read_db $build_dir/start.odb
leave_crosstalk_uncured
set ::clock_tree_built 1
if {$level eq "slice"} {
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $wire_values
} else {
  read_sdc $sdc_file
  free_scan_enable
  set_wire_values
}
set_propagated_clock [all_clocks]
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# timing of the start on its own extracted wires
read_spef -corner slow $start_dir/final.spef
read_spef -corner fast $start_dir/final.spef
report_trial_timing start
step_done "reading and timing the start"

# Each change leaves this much setup and hold slack where it acts. Two spare inverters and their wire cost
# about 20 ps at SS, and a swap of like pins moves an arc by a few picoseconds.
set setup_reserve 60
set hold_reserve 15

# Record every cell's master, place and orientation, so that the end can show that none changed.
proc cell_record {block} {
  set record {}
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set cells_before [cell_record $block]

# Read a pin's slack. An unconstrained pin counts as ample, and one that timing cannot find by its name
# counts as none, so that it is passed by.
proc pin_slack {iterm kind} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    return -1e9
  }
  set slack [get_property $pin slack_$kind]
  if {$slack eq "INF" || $slack eq "inf" || $slack eq ""} {
    return 1e9
  }
  return $slack
}

# centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Spares, tie cells, fill and taps stay out of the search.
proc usable_inst {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch] && \
    ![string match spare_* [$inst getName]]}]
}

# A net may change if it is a plain signal between standard cells, with no port, macro, tie or clock pin on it.
# The clock tree's nets are of the clock type.
proc usable_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc signal_iterm {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Find a named spare, or stop.
proc spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no spare $name in the layout"
  }

  # Release a spare taken into use from dont_touch, which the flow sets to keep it from repair and removal.
  $inst setDoNotTouch 0
  return $inst
}

# Move a pin from its net to another, and mark both nets as touched.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets $old 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }

  # Keep a spare tie net's dont_touch once the pin has joined it.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::touched_nets $net 1
}

# the output net of the nearest of the spares' own tie cells of the given kind, by distance and then name
proc nearest_tie {block kind place} {
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_tie_* [$inst getName]] || ![string match ${kind}* [[$inst getMaster] getName]]} {
      continue
    }
    set entry [list [distance [inst_centre $inst] $place] [$inst getName] $inst]
    if {$best eq "" || [lindex $entry 0] < [lindex $best 0] ||
        ([lindex $entry 0] == [lindex $best 0] && [string compare [lindex $entry 1] [lindex $best 1]] < 0)} {
      set best $entry
    }
  }
  if {$best eq ""} {
    error "trial: no spare tie cell of kind $kind"
  }
  return [[lindex [signal_iterm [lindex $best 2] output] 0] getNet]
}

set ::touched_nets {}

# instances by distance from a place, then by name, so that the choice repeats exactly
proc insts_by_distance {block place} {
  set ranked {}
  foreach inst [$block getInsts] {
    if {[usable_inst $inst]} {
      lappend ranked [list [distance [inst_centre $inst] $place] [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {lindex $entry 2}]
}

# The changes act near the spares that they use, and near the core's centre where they use none.
set named_spares [concat $spare_inverters $spare_gate]
if {[llength $named_spares]} {
  set x 0
  set y 0
  foreach name $named_spares {
    lassign [inst_centre [spare $block $name]] spare_x spare_y
    incr x $spare_x
    incr y $spare_y
  }
  set near [list [expr {$x / [llength $named_spares]}] [expr {$y / [llength $named_spares]}]]
} else {
  set core [$block getCoreArea]
  set near [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set dbu [$tech getDbUnitsPerMicron]
puts [format "trial: changes near (%.2f, %.2f) um" [expr {[lindex $near 0] / double($dbu)}] \
  [expr {[lindex $near 1] / double($dbu)}]]

# Swap the two inputs of a commutative gate, which moves only wires.
proc swap_inputs {block near} {
  global setup_reserve hold_reserve
  foreach inst [insts_by_distance $block $near] {
    if {![regexp {^(N?AND2|N?OR2|XN?OR2)(x|xp)[0-9p]+_ASAP7} [[$inst getMaster] getName]]} {
      continue
    }
    set first [$inst findITerm A]
    set second [$inst findITerm B]
    if {$first eq "NULL" || $second eq "NULL"} {
      continue
    }
    set first_net [$first getNet]
    set second_net [$second getNet]
    if {$first_net eq $second_net || ![usable_net $first_net] || ![usable_net $second_net]} {
      continue
    }
    set slacks [list [pin_slack $first max] [pin_slack $second max] [pin_slack $first min] [pin_slack $second min]]
    if {min([lindex $slacks 0], [lindex $slacks 1]) < $setup_reserve ||
        min([lindex $slacks 2], [lindex $slacks 3]) < $hold_reserve} {
      continue
    }
    move_pin $first $second_net
    move_pin $second $first_net
    puts [format "trial: swapped A (%s) and B (%s) of %s (%s), setup slack %.1f and %.1f ps, hold %.1f and %.1f ps" \
      [$first_net getName] [$second_net getName] [$inst getName] [[$inst getMaster] getName] {*}$slacks]
    return
  }
  error "trial: no commutative gate with the slack to spare"
}

# Rebuffer a net through two spare inverters: driver, first spare, second spare, the net's loads.
proc rebuffer {block first_name second_name} {
  global setup_reserve
  set first [spare $block $first_name]
  set second [spare $block $second_name]
  foreach inst [list $first $second] {
    if {![string match INV* [[$inst getMaster] getName]]} {
      error "trial: [$inst getName] is a [[$inst getMaster] getName], not an inverter"
    }
  }
  lassign [inst_centre $first] x1 y1
  lassign [inst_centre $second] x2 y2
  set place [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

  # the nearest driver whose net has two to four loads and the slack to spare
  foreach inst [insts_by_distance $block $place] {
    set outputs [signal_iterm $inst output]
    if {[llength $outputs] != 1} {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    if {![usable_net $net]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 1 || [llength $loads] > 4} {
      continue
    }
    set slack [pin_slack [lindex $outputs 0] max]
    if {$slack < $setup_reserve} {
      continue
    }

    set first_in [lindex [signal_iterm $first input] 0]
    set first_out [lindex [signal_iterm $first output] 0]
    set second_in [lindex [signal_iterm $second input] 0]
    set second_out [lindex [signal_iterm $second output] 0]
    set middle [odb::dbNet_create $block ${first_name}_out]
    set rebuffered [odb::dbNet_create $block ${second_name}_out]
    move_pin $first_in $net
    move_pin $first_out $middle
    move_pin $second_in $middle
    move_pin $second_out $rebuffered
    foreach iterm $loads {
      move_pin $iterm $rebuffered
    }
    puts [format "trial: rebuffered %s (%d loads, setup slack %.1f ps) through %s and %s" [$net getName] \
      [llength $loads] $slack $first_name $second_name]
    return
  }
  error "trial: no net near $first_name with the slack to spare"
}

# Put a spare two-input gate into a path, its second input tied to its non-controlling value.
proc insert_gate {block name} {
  global setup_reserve
  set gate [spare $block $name]
  set master [[$gate getMaster] getName]
  switch -regexp -- $master {
    {^AND2} {set tie TIEHI}
    {^OR2} {set tie TIELO}
    default {error "trial: $name is a $master, which has no non-controlling value that passes its input"}
  }
  set place [inst_centre $gate]

  # the nearest load pin with the slack to spare
  foreach inst [insts_by_distance $block $place] {
    foreach iterm [signal_iterm $inst input] {
      set net [$iterm getNet]
      if {![usable_net $net] || [pin_slack $iterm max] < $setup_reserve} {
        continue
      }
      set slack [pin_slack $iterm max]
      set output [odb::dbNet_create $block ${name}_out]
      move_pin [$gate findITerm A] $net
      move_pin [$gate findITerm B] [nearest_tie $block $tie $place]
      move_pin [lindex [signal_iterm $gate output] 0] $output
      move_pin $iterm $output
      puts [format "trial: %s put into %s ahead of %s/%s (setup slack %.1f ps), B tied to %s" $name [$net getName] \
        [$inst getName] [[$iterm getMTerm] getName] $slack $tie]
      return
    }
  }
  error "trial: no load pin near $name with the slack to spare"
}

# Make the changes inside an incremental global route.
global_route -start_incremental
foreach change $changes {
  switch $change {
    swap {swap_inputs $block $near}
    rebuffer {
      if {[llength $spare_inverters] != 2} {
        error "trial: rebuffer needs two spare inverters in TRIAL_SPARE_INVERTERS"
      }
      rebuffer $block {*}$spare_inverters
    }
    gate {
      if {[llength $spare_gate] != 1} {
        error "trial: gate needs one spare gate in TRIAL_SPARE_GATE"
      }
      insert_gate $block $spare_gate
    }
    default {error "trial: unknown change $change"}
  }
}
step_done "reconnecting"

# Drop the wires of every touched net, so that only they are routed anew.
set cleared 0
foreach net [dict keys $::touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "trial: [dict size $::touched_nets] nets touched, $cleared of them unrouted"

global_route -end_incremental
step_done "incremental global route"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt
step_done "detailed route"

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "trial: $markers router markers"

# Stop if any cell, fill included, changed master, place or orientation, or came or went.
set cells_after [cell_record $block]
set changed_cells 0
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
    puts "trial: cell $name changed"
    incr changed_cells
  }
}
if {$changed_cells || [dict size $cells_after] != [dict size $cells_before]} {
  error "trial: the base layers changed: $changed_cells cells changed or removed, [dict size $cells_after] cells against [dict size $cells_before]"
}
puts "trial: [dict size $cells_after] cells, every one with its master, place and orientation"
step_done "checking"

# Write the layout before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
step_done "writing"

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
report_trial_timing after
step_done "extraction and timing"
