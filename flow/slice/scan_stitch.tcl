# Slice scan stitching

source flow/slice/settings.tcl
set_thread_count $thread_count

read_kit_timing SS
read_db $build_dir/placed.odb
leave_crosstalk_uncured
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set ground [$block findNet VSS]

# Collect the scan flops with their centres in database units. Spare flops stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain for each scan_in port, none longer than the limit.
set chains [llength [get_ports scan_in*]]
set flop_count [llength $flops]
set shortest [expr {$flop_count / $chains}]
set longer [expr {$flop_count % $chains}]
if {$shortest + ($longer > 0) > $scan_chain_limit} {
  error "scan: $flop_count flops need chains of [expr {$shortest + 1}], over the limit of $scan_chain_limit"
}
puts "scan: $flop_count flops in $chains chains of $shortest to [expr {$shortest + ($longer > 0)}]"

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

# Cut the die into strips of equal flop count from west to east, one strip a chain, so that chain 0 lies
# furthest west like its pins. Each chain runs south through the west half of its strip and back north
# through the east half, which keeps both ends near the scan pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tlength\tparity\tscan_in\tscan_out\tfirst\tlast"
set order [open $build_dir/stitch_order.tsv w]
puts $order "chain\tposition\tinstance"
set start 0
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$shortest + ($chain < $longer)}]
  set strip [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $strip $half end]]

  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set points [concat [list [list $scan_in {*}[pin_centre $scan_in]]] $south $north [list [list $scan_out {*}[pin_centre $scan_out]]]]
  set points [shorten_chain $points $scan_order_window]
  incr total_length [chain_length $points]
  set members [lrange $points 1 end-1]

  # Join each flop's SI to the scan input or to the QN of the flop ahead of it.
  set previous [[$block findBTerm $scan_in] getNet]
  set position 0
  foreach member $members {
    set flop [lindex $member 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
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

  # Buffer the scan input at its pin.
  insert_buffer -buffer_cell $scan_buffer -net $scan_in -buffer_name scan_in_buffer -net_name scan_in_net

  set parity [expr {$size % 2}]
  set first [string map {\\ {}} [[lindex $members 0 0] getName]]
  set last [string map {\\ {}} [[lindex $members end 0] getName]]
  puts $record "$chain\t$size\t$parity\t$scan_in\t$scan_out\t$first\t$last"
}
close $record
close $order
puts [format "scan: %.0f um of chain wire by Manhattan distance" [ord::dbu_to_microns $total_length]]

# Remove the tie cells that only fed scan_out.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "scan: removing [$inst getName], which fed only scan_out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Check that no scan input is left on the ground net.
set grounded 0
foreach pin [$ground getITerms] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    incr grounded
  }
}
if {$grounded > 0} {
  error "scan: $grounded scan inputs are still tied to ground"
}
global_connect

# legalize and repair the new wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "scan: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def
write_verilog -remove_cells $physical_cells $build_dir/stitched.v
