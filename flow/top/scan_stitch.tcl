# Top scan stitching

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/placed.odb
leave_crosstalk_uncured
read_kit_timing SS
read_sdc $sdc_file
free_scan_enable
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find each scan flop's clock
set flop_clock {}
dict for {clock count} $scan_clock_chains {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $flop_clock $inst]} {
      error "scan: [get_full_name $cell] is clocked by more than one clock"
    }
    dict set flop_clock $inst $clock
  }
}

# collect the scan flops by clock, with their centres in database units
# Spare flops have their clock tied and stay off the chains.
dict for {clock count} $scan_clock_chains {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $flop_clock $inst]} {
    error "scan: [$inst getName] has no clock of its own chains"
  }
  set box [$inst getBBox]
  lappend flops([dict get $flop_clock $inst]) \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each clock its share of the scan_in ports, none longer than the limit. The clk chains come first,
# from west to east, and the reg_clk chain last.
set declared [tcl::mathop::+ {*}[dict values $scan_clock_chains]]
set free_ports 0
foreach port [get_ports scan_in*] {
  if {[[[$block findBTerm [get_full_name $port]] getNet] getITermCount] == 0} {
    incr free_ports
  }
}
if {$free_ports != $declared} {
  error "scan: $free_ports scan_in ports are free for the top's own chains, the settings give $declared chains"
}
set first_chain 0
set plan {}
dict for {clock count} $scan_clock_chains {
  set flop_count [llength $flops($clock)]
  set shortest [expr {$flop_count / $count}]
  set longer [expr {$flop_count % $count}]
  if {$shortest + ($longer > 0) > $scan_chain_limit} {
    error "scan: $flop_count $clock flops need chains of [expr {$shortest + 1}], over the limit of $scan_chain_limit"
  }
  puts "scan: $flop_count $clock flops in chains $first_chain to [expr {$first_chain + $count - 1}],\
    $shortest to [expr {$shortest + ($longer > 0)}] long"
  lappend plan $clock $first_chain $count $shortest $longer
  incr first_chain $count
}

proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# Shorten a chain by reversing any stretch of up to window flops that makes it shorter. The first and last
# points are the scan pins and stay where they are.
proc shorten_chain {points window} {
  set last [expr {[llength $points] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last - 1} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      set first [lindex $points $i]
      set stop [expr {min($last - 1, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $stop} {incr j} {
        set end [lindex $points $j]
        set after [lindex $points [expr {$j + 1}]]
        set gain [expr {[distance $before $first] + [distance $end $after] - [distance $before $end] - [distance $first $after]}]
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set first [lindex $points $i]
          set improved 1
        }
      }
    }
  }
  return $points
}

proc chain_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr length [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $length
}

# Cut each clock's flops into strips of equal flop count from west to east, one strip a chain. Each chain
# runs south through the west half of its strip and back north through the east half.
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tlength\tparity\tscan_in\tscan_out\tfirst\tlast\tclock"
set order [open $build_dir/stitch_order.tsv w]
puts $order "chain\tposition\tinstance"
set total_length 0
foreach {clock first_chain count shortest longer} $plan {
  set sorted [lsort -integer -index 1 $flops($clock)]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set size [expr {$shortest + ($index < $longer)}]
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 2 [lrange $strip $half end]]

    # The scan pins stay where the unit's pin placement puts them.
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    set points [concat [list [list $scan_in {*}[pin_centre $scan_in]]] $south $north \
      [list [list $scan_out {*}[pin_centre $scan_out]]]]
    set points [shorten_chain $points $scan_order_window]
    set members [lrange $points 1 end-1]

    # Keep a synchronizer's first stage off the end of the chain.
    while {[string match $scan_first_stages [[lindex $members end 0] getName]]} {
      set moved [lindex $members end]
      puts "scan: chain $chain would end on [[lindex $moved 0] getName], moved back one place"
      set members [lreplace $members end-1 end $moved [lindex $members end-1]]
    }
    incr total_length [chain_length [concat [lrange $points 0 0] $members [lrange $points end end]]]

    # Join each flop's SI to the scan input or to the QN of the flop ahead of it.
    set previous [[$block findBTerm $scan_in] getNet]
    set position 0
    foreach member $members {
      set flop [lindex $member 0]
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan: [$flop getName] is already on a chain"
      }
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_link$position"]
        $output connect $previous
      }
      puts $order "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
      incr position
    }

    # The RTL ties scan_out low through a buffer. Drive that buffer from the last flop instead.
    set port_net [[$block findBTerm $scan_out] getNet]
    set driver ""
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan: $scan_out has no buffer to take over"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous

    # buffer the scan input at its pin
    insert_buffer -buffer_cell $scan_buffer -net $scan_in -buffer_name scan_in_buffer -net_name scan_in_net

    set parity [expr {$size % 2}]
    set first [string map {\\ {}} [[lindex $members 0 0] getName]]
    set last [string map {\\ {}} [[lindex $members end 0] getName]]
    puts $record "$chain\t$size\t$parity\t$scan_in\t$scan_out\t$first\t$last\t$clock"
    puts [format "scan: chain %2d on %-7s %3d flops, x %5.1f to %5.1f um, pins at %5.1f and %5.1f um" \
      $chain $clock $size [ord::dbu_to_microns [lindex $strip 0 1]] [ord::dbu_to_microns [lindex $strip end 1]] \
      [ord::dbu_to_microns [lindex [pin_centre $scan_in] 0]] [ord::dbu_to_microns [lindex [pin_centre $scan_out] 0]]]
  }
}
close $record
close $order
puts [format "scan: %.0f um of chain wire by Manhattan distance" [ord::dbu_to_microns $total_length]]

# Remove the tie cells and buffers that only fed scan_out.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      puts "scan: removing [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# check that every scan input is on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "scan: $open scan inputs are left open"
}
global_connect

# Repair the new wires. The last flop of each chain now drives a scan output across a slice.
estimate_parasitics -placement
repair_design
repair_timing -setup
buffer_bare_ports scan
detailed_placement
check_placement -verbose

# Walk the scan_en tree from its port and count its buffers, its depth and the pins that it reaches.
set buffers 0
set depth 0
set reached {}
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        dict incr reached [expr {[$inst isBlock] ? "slice" : [regsub {x.*$} [[$inst getMaster] getName] {}]}]
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
puts "scan: scan_en drives [join [lmap {kind count} $reached {format {%d %s} $count $kind}] {, }]\
  through $buffers buffers, $depth deep"

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts [format "scan: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def
write_verilog -remove_cells $physical_cells $build_dir/stitched.v
