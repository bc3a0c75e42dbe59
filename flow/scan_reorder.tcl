# Scan order by clock arrival

# A shift link between flops on different leaves of the tree needs hold buffers whenever the capturing leaf
# is clocked later than the launching one. Once the tree is built, each chain keeps its flops, its first and
# its last, and visits the leaf groups between them from the latest clocked to the earliest, so that every
# link that crosses leaves launches late and captures early. The chain record stays valid and only the order
# record changes.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  return $net
}

proc leaf_arrival {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK"} {
      set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
      return [get_property [get_pins $name] arrival_max]
    }
  }
  error "scan order: no load on [$net getName]"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a group by nearest neighbour, starting next to a point.
proc nearest_order {insts from} {
  set ordered {}
  while {[llength $insts] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $insts {
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    set from [inst_centre $inst]
    set insts [lreplace $insts $best $best]
  }
  return $ordered
}

proc reorder_scan_chains {order_file new_order_file} {
  set block [ord::get_db_block]

  # Read the stitched order.
  set stream [open $order_file]
  gets $stream
  set chains [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: $name of chain $chain is not in the design"
    }
    dict lappend chains $chain $inst
  }
  close $stream

  set arrivals [dict create]
  set crossings_before 0
  set crossings_after 0
  set late_captures_before 0
  set late_captures_after 0
  set record [open $new_order_file w]
  puts $record "chain\tposition\tinstance"
  dict for {chain members} $chains {
    set first [lindex $members 0]
    set last [lindex $members end]

    # Group the flops by leaf, and time each leaf once.
    set groups [dict create]
    foreach inst $members {
      set net [clock_leaf $inst]
      set key [$net getName]
      if {![dict exists $arrivals $key]} {
        dict set arrivals $key [leaf_arrival $net]
      }
      dict lappend groups $key $inst
    }

    # Count the links that cross leaves, and those that capture later than they launch, as stitched.
    for {set i 1} {$i < [llength $members]} {incr i} {
      set from [[clock_leaf [lindex $members $i-1]] getName]
      set to [[clock_leaf [lindex $members $i]] getName]
      if {$from ne $to} {
        incr crossings_before
        if {[dict get $arrivals $to] > [dict get $arrivals $from]} {
          incr late_captures_before
        }
      }
    }

    # The first flop's leaf leads and the last flop's leaf ends the chain. The others go latest first.
    set first_key [[clock_leaf $first] getName]
    set last_key [[clock_leaf $last] getName]
    set middle {}
    foreach key [dict keys $groups] {
      if {$key ne $first_key && $key ne $last_key} {
        lappend middle [list $key [dict get $arrivals $key]]
      }
    }
    set keys [list $first_key]
    foreach entry [lsort -real -decreasing -index 1 $middle] {
      lappend keys [lindex $entry 0]
    }
    if {$last_key ne $first_key} {
      lappend keys $last_key
    }

    # Walk the groups, each by nearest neighbour, with the chain's first and last flops at the ends.
    set order [list $first]
    set from [inst_centre $first]
    foreach key $keys {
      set insts [lsearch -all -inline -not -exact [dict get $groups $key] $first]
      set insts [lsearch -all -inline -not -exact $insts $last]
      if {[llength $insts] == 0} {
        continue
      }
      set ordered [nearest_order $insts $from]
      set order [concat $order $ordered]
      set from [inst_centre [lindex $ordered end]]
    }
    lappend order $last
    if {[llength $order] != [llength $members]} {
      error "scan order: chain $chain has [llength $order] flops after reordering, against [llength $members]"
    }

    # Rejoin each scan input to the QN of the flop now ahead of it.
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [[[lindex $order $i-1] findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_order$i"]
        [[lindex $order $i-1] findITerm QN] connect $previous
      }
      set scan_input [[lindex $order $i] findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set from [[clock_leaf [lindex $order $i-1]] getName]
      set to [[clock_leaf [lindex $order $i]] getName]
      if {$from ne $to} {
        incr crossings_after
        if {[dict get $arrivals $to] > [dict get $arrivals $from]} {
          incr late_captures_after
        }
      }
    }
    set position 0
    foreach inst $order {
      puts $record "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $record

  # Remove buffers that fed only scan inputs and now feed nothing. Spare buffers drive nothing by design and
  # stay, whatever their hold flag, because this sweep destroys instances directly.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] {}] 0]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan order: $crossings_before links crossed leaves as stitched, $late_captures_before of them capturing later;\
    after reordering $crossings_after, $late_captures_after capturing later; $removed idle buffers removed"
}
