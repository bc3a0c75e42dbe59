# Top clock tree procedures

# Read the slice's own tree delay from its timing view: the mean of its earliest and latest register, as the
# min and max clock tree path tables give them at the slew at its clock pin.
proc table_value {text start slew} {
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set low [lindex $index $i-1]
  set high [lindex $index $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}
}
proc slice_tree_delay {lib slew} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set total 0.0
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$start < 0} {
      error "$lib has no ${kind}_clock_tree_path table"
    }
    set total [expr {$total + [table_value $text $start $slew]}]
  }
  expr {$total / 2}
}

# clock arrival at a pin, midway between early and late, and its late rising slew
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}
proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
  return $slew
}

# A slice's clock pin arrival and its own tree delay at one corner.
proc slice_clock {inst scene} {
  global slice_lib_slow slice_lib_fast
  set pin "[$inst getName]/clk"
  set lib [expr {$scene eq "fast" ? $slice_lib_fast : $slice_lib_slow}]
  list [pin_arrival $pin $scene] [slice_tree_delay $lib [pin_slew $pin $scene]]
}

# Find the register clock pins that a clock net reaches through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {![$inst isBlock]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Mean clock arrival of each branch at one corner: the slices' registers as each clock pin's arrival plus the
# slice's own tree, and the top's registers by their clock pins. Verbose, it prints each slice and the
# earliest and latest register of each branch.
proc branch_arrivals {branches scene {verbose 0}} {
  set arrivals {}
  dict for {branch sinks} $branches {
    if {$branch eq "slices"} {
      set times {}
      foreach inst $sinks {
        lassign [slice_clock $inst $scene] arrival inside
        lappend times [expr {$arrival + $inside}]
        if {$verbose} {
          puts [format "clock: %s %-9s clock pin %6.1f ps, own tree %6.1f ps, registers %6.1f ps" $scene [$inst getName] \
            $arrival $inside [expr {$arrival + $inside}]]
        }
      }
    } else {
      set times [lmap pin $sinks {pin_arrival $pin $scene}]
    }
    dict set arrivals $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$verbose && $branch eq "slices"} {
      puts [format "clock: %s %-9s %4d sinks, mean %6.1f ps, earliest %6.1f ps, latest %6.1f ps" $scene $branch \
        [llength $times] [dict get $arrivals $branch] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } elseif {$verbose} {
      set slew [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin $scene}]]
      puts [format "clock: %s %-9s %4d sinks, mean %6.1f ps, earliest %6.1f ps, latest %6.1f ps, largest slew %5.1f ps" \
        $scene $branch [llength $times] [dict get $arrivals $branch] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $slew]
    }
  }
  return $arrivals
}

proc spread {arrivals} {
  expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}
}

proc format_arrivals {arrivals} {
  join [lmap {branch time} $arrivals {format "%s %.1f ps" $branch $time}] ", "
}

# The clk branches split in the middle of the spine: the slices through the H of the spine, the
# top's registers and its clock gates through their taps.
proc clock_branches {} {
  set block [ord::get_db_block]
  dict create slices [slice_instances] \
    registers [clock_sinks [[[$block findInst clk_register_tap] findITerm Y] getNet]] \
    gates [clock_sinks [[[$block findInst clk_gate_tap] findITerm Y] getNet]]
}

# Take a buffer out again and give its loads back to its input net.
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $inst setDoNotTouch $kept
  }
  odb::dbNet_destroy $output
}

# Put one delay buffer at the split ahead of each of the given branches, time the design again and return
# the buffers. On a routed design the step is routed globally.
proc delay_branches {name branches routed} {
  global trunk_buffer clock_delay_buffer
  set loads [dict create slices {clk_west_1/A clk_east_1/A} registers clk_register_tap/A gates clk_gate_tap/A]
  set buffers [dict create slices $trunk_buffer registers $clock_delay_buffer gates $clock_delay_buffer]
  set split [[ord::get_db_block] findInst clk_register_tap]
  set place [list [ord::dbu_to_microns [[$split getBBox] xCenter]] [ord::dbu_to_microns [[$split getBBox] yCenter]]]
  if {$routed} {
    global_route -start_incremental
  }
  set step {}
  foreach branch $branches {
    set load_cells [lmap pin [dict get $loads $branch] {get_cells [lindex [split $pin /] 0]}]
    unset_dont_touch $load_cells
    set buffer [insert_buffer -buffer_cell [dict get $buffers $branch] -load_pins [dict get $loads $branch] \
      -location $place -buffer_name ${name}_$branch -net_name ${name}_$branch]
    lappend step [sta::sta_to_db_inst $buffer]
    set_dont_touch $load_cells
  }
  detailed_placement
  retime $routed
  return $step
}

# Take delay buffers out again and time the design again.
proc undo_delay {step routed} {
  if {$routed} {
    global_route -start_incremental
  }
  foreach buffer $step {
    remove_buffer $buffer
  }
  retime $routed
}

proc retime {routed} {
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Balance the clk branches at the slow corner, until their means lie within clock_balance_window. Each round
# tries a delay buffer at the split ahead of the branches that are more than the window behind the latest,
# and ahead of those more than half the window behind, and keeps the better try while the spread shrinks.
# Ahead of the slices the delay is a trunk buffer, because it drives both halves of the H.
proc balance_clock_branches {name routed} {
  global clock_balance_window clock_balance_limit
  set branches [clock_branches]
  set arrivals [branch_arrivals $branches slow]
  puts "clock: before balancing, [format_arrivals $arrivals]"
  set added 0
  set round 0
  while {$added < $clock_balance_limit && [spread $arrivals] > $clock_balance_window} {
    incr round
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set tries {}
    foreach lag [list $clock_balance_window [expr {$clock_balance_window / 2}]] {
      set early [lmap {branch time} $arrivals {expr {$latest - $time > $lag ? $branch : [continue]}}]
      if {[llength $early] > 0 && $early ni $tries} {
        lappend tries $early
      }
    }

    # time each try, then make the best one again
    set best ""
    foreach early $tries {
      set step [delay_branches ${name}_$round $early $routed]
      set trial [branch_arrivals $branches slow]
      undo_delay $step $routed
      puts "clock: delay ahead of [join $early { and }] would leave [format_arrivals $trial]"
      if {$best eq "" || [spread $trial] < [spread [lindex $best 1]]} {
        set best [list $early $trial]
      }
    }
    lassign $best early trial
    if {[spread $trial] >= [spread $arrivals]} {
      break
    }
    foreach buffer [delay_branches ${name}_$round $early $routed] {
      set_dont_touch [get_cells [$buffer getName]]
      incr added
    }
    set arrivals [branch_arrivals $branches slow]
    puts "clock: delay kept ahead of [join $early { and }], [format_arrivals $arrivals]"
  }
  puts "clock: $added delay buffers added"
}
