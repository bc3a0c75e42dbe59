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
  if {$verbose} {
    set gated [dict create {*}[concat {*}[lmap pin [gated_sinks] {list $pin 1}]]]
  }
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

      # the same for the registers behind the gates
      set behind [lmap pin $sinks time $times {if {[dict exists $gated $pin]} {set time} else continue}]
      if {[llength $behind] > 0} {
        puts [format "clock: %s %-9s %4d sinks behind gates, mean %6.1f ps, earliest %6.1f ps, latest %6.1f ps" \
          $scene $branch [llength $behind] [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}] \
          [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
      }
    }
  }
  return $arrivals
}

# The clk branches: the slices on the H of the spine, and the top's registers, with those behind the clock
# gates, on their taps at the columns.
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches [dict create slices [slice_instances]]
  for {set number 0} {[set tap [$block findInst clk_register_tap_$number]] ne "NULL"} {incr number} {
    dict set branches registers_$number [clock_sinks [[$tap findITerm Y] getNet]]
  }
  return $branches
}

# register clock pins behind the clock gates
proc gated_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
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

# Legalize the clock cells that were added or resized, and time the design again. On a routed design the
# change is routed globally.
proc retime {routed} {
  detailed_placement
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# The tap through which a register branch enters its column.
proc branch_tap {branch} {
  set block [ord::get_db_block]
  $block findInst clk_register_tap_[lindex [split $branch _] end]
}

# The trim buffers of a branch, from the column towards its tap.
proc trim_chain {branch} {
  set block [ord::get_db_block]
  set chain {}
  for {set number 1} {[set inst [$block findInst clk_trim_${branch}_$number]] ne "NULL"} {incr number} {
    lappend chain $inst
  }
  return $chain
}

# The cells whose drive sets a branch's delay: its trim buffers and its tap.
proc trim_cells {branch} {
  concat [trim_chain $branch] [list [branch_tap $branch]]
}

# Add a trim buffer ahead of a branch's tap.
proc add_trim {branch} {
  global clock_trim_cell
  set number [expr {[llength [trim_chain $branch]] + 1}]
  set tap [branch_tap $branch]
  set place [list [ord::dbu_to_microns [[$tap getBBox] xCenter]] [ord::dbu_to_microns [[$tap getBBox] yCenter]]]
  set buffer [insert_buffer -buffer_cell $clock_trim_cell -load_pins [list [$tap getName]/A] -location $place \
    -buffer_name clk_trim_${branch}_$number -net_name clk_trim_${branch}_$number]

  # insert_buffer numbers the name, so give the chain's own name back
  [sta::sta_to_db_inst $buffer] rename clk_trim_${branch}_$number
}

# Time of a branch, the mean of its register arrivals at the slow and the fast corner.
proc branch_time {arrivals branch} {
  expr {([dict get $arrivals slow $branch] + [dict get $arrivals fast $branch]) / 2}
}

proc corner_arrivals {branches} {
  dict create slow [branch_arrivals $branches slow] fast [branch_arrivals $branches fast]
}

proc format_corners {arrivals} {
  join [lmap branch [dict keys [dict get $arrivals slow]] {
    format "%s %.1f/%.1f ps" $branch [dict get $arrivals slow $branch] [dict get $arrivals fast $branch]
  }] ", "
}

# A quick probe of a register branch while its trim cells are tried: the arrival at its tap's output at each
# corner, to which the tree below adds a delay that is measured once. Return the errors against the target at
# both corners.
proc probe_errors {branch offsets targets} {
  set pin "[[branch_tap $branch] getName]/Y"
  lmap scene {slow fast} {
    expr {[pin_arrival $pin $scene] + [dict get $offsets $scene] - [dict get $targets $scene]}
  }
}

# Errors at both corners are weighed by the larger, then by their sum.
proc worse {errors than} {
  set this [lmap error $errors {expr {abs($error)}}]
  set that [lmap error $than {expr {abs($error)}}]
  set this_max [tcl::mathfunc::max {*}$this]
  set that_max [tcl::mathfunc::max {*}$that]
  if {abs($this_max - $that_max) > 0.05} {
    return [expr {$this_max > $that_max}]
  }
  expr {[tcl::mathop::+ {*}$this] >= [tcl::mathop::+ {*}$that] - 0.05}
}

# Give each trim cell of a branch the drive and threshold flavour, out of clock_trim_cells, that brings the
# branch nearest the slices at both corners, one cell after the other, until no change helps. The flavours
# differ in how much slower they are at SS than at FF, which sets the two corners apart.
proc trim_drives {branch arrivals} {
  global clock_trim_cells
  set db [ord::get_db]
  set pin "[[branch_tap $branch] getName]/Y"
  set offsets {}
  set targets {}
  foreach scene {slow fast} {
    dict set offsets $scene [expr {[dict get $arrivals $scene $branch] - [pin_arrival $pin $scene]}]
    dict set targets $scene [dict get $arrivals $scene slices]
  }
  set errors [probe_errors $branch $offsets $targets]
  for {set pass 0} {$pass < 2} {incr pass} {
    set changed 0
    foreach inst [trim_cells $branch] {
      set best [$inst getMaster]
      foreach cell $clock_trim_cells {
        $inst swapMaster [$db findMaster $cell]
        set trial [probe_errors $branch $offsets $targets]
        if {![worse $trial $errors]} {
          set errors $trial
          set best [$inst getMaster]
          set changed 1
        }
      }
      $inst swapMaster $best
    }
    if {!$changed} {
      break
    }
  }
}

# Errors of a branch against the slices at both corners.
proc branch_errors {arrivals branch} {
  lmap scene {slow fast} {
    expr {[dict get $arrivals $scene $branch] - [dict get $arrivals $scene slices]}
  }
}

# Balance each register branch against the slices on the mean of both corners, to within half of
# clock_balance_window. A branch that is early gets trim buffers ahead of its tap as long as their drives alone
# cannot close the gap. Then the drive of each trim buffer and of the tap is chosen, and one trim buffer is added
# or taken out where the drives cannot reach. The slices set the target because their own tree is fixed.
proc balance_clock_branches {name routed} {
  global clock_balance_window clock_balance_limit clock_trim_stage
  set branches [clock_branches]
  if {$routed} {
    global_route -start_incremental
  }

  # free the cells that balancing changes
  foreach branch [dict keys $branches] {
    if {$branch ne "slices"} {
      foreach inst [trim_cells $branch] {
        $inst setDoNotTouch 0
      }
    }
  }

  set arrivals [corner_arrivals $branches]
  puts "clock: $name before balancing, slow/fast [format_corners $arrivals]"
  foreach round {1 2} {
    foreach branch [dict keys $branches] {
      if {$branch eq "slices"} {
        continue
      }

      # add whole trim buffers while the gap is more than their drives can close
      set gap [expr {[branch_time $arrivals slices] - [branch_time $arrivals $branch]}]
      if {$round > 1 && abs($gap) <= $clock_balance_window / 2} {
        continue
      }
      set added 0
      while {$gap > $clock_trim_stage && [llength [trim_chain $branch]] < $clock_balance_limit} {
        add_trim $branch
        set gap [expr {$gap - $clock_trim_stage}]
        incr added
      }
      if {$added > 0} {
        retime $routed
        set arrivals [corner_arrivals $branches]
      }

      # choose the drives, and add or take out one trim buffer where they cannot reach
      set tried {}
      while 1 {
        trim_drives $branch $arrivals
        retime $routed
        set arrivals [corner_arrivals $branches]
        set count [llength [trim_chain $branch]]
        set errors [branch_errors $arrivals $branch]
        dict set tried $count $errors
        puts [format "clock: %s %s with %d trim buffers, %+.1f ps at SS and %+.1f ps at FF from the slices" \
          $name $branch $count {*}$errors]
        set mean [expr {([lindex $errors 0] + [lindex $errors 1]) / 2}]
        if {abs($mean) <= $clock_balance_window / 2} {
          break
        }
        set next [expr {$mean < 0 ? $count + 1 : $count - 1}]
        if {$next < 0 || $next > $clock_balance_limit} {
          break
        }
        if {[dict exists $tried $next]} {
          # Both counts were tried: keep the nearer one.
          if {![worse $errors [dict get $tried $next]]} {
            break
          }
          set tried [dict remove $tried $next]
        }
        if {$next > $count} {
          add_trim $branch
        } else {
          remove_buffer [lindex [trim_chain $branch] end]
        }
        retime $routed
        set arrivals [corner_arrivals $branches]
      }
    }
  }

  # hold the clock cells again
  foreach branch [dict keys $branches] {
    if {$branch ne "slices"} {
      foreach inst [trim_cells $branch] {
        $inst setDoNotTouch 1
      }
    }
  }
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "clock: $name after balancing, slow/fast [format_corners $arrivals]"
  puts "clock: $name [tcl::mathop::+ {*}[lmap branch [dict keys $branches] {llength [trim_chain $branch]}]] trim buffers\
    in all"
  report_slice_offsets $name
}

# Print each slice's registers against the mean of the top's registers, and the insertion delay, at both corners.
proc report_slice_offsets {name} {
  foreach scene {slow fast} {
    set top [mean_clock_arrival clk $scene]
    set offsets [lmap inst [slice_instances] {
      lassign [slice_clock $inst $scene] arrival inside
      format %+.1f [expr {$arrival + $inside - $top}]
    }]
    puts [format "clock: %s %s insertion delay %.1f ps, slices 0 to 7 from the top's registers %s ps" $name $scene \
      $top [join $offsets " "]]
  }
}

# Count the clock buffers of both clocks and the hold buffers.
proc report_buffer_counts {name} {
  set clock 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_|clkbuf|clkload|reg_clk_root)} [$inst getName]]} {
      incr clock
    } elseif {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  puts "clock: $name $clock clock buffers, $hold hold buffers"
}
