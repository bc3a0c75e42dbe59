# Unit pin placement

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# spine band and central channel, from the slices
set slices [slice_instances]
set spine_low [[[lindex $slices 0] getBBox] yMax]
set spine_high [[[lindex $slices 1] getBBox] yMin]
set channel_west [[[lindex $slices 2] getBBox] xMax]
set channel_east [[[lindex $slices 4] getBBox] xMin]
set channel_middle [expr {($channel_west + $channel_east) / 2}]

# pin shapes in database units: width across the track, depth into the die
set pin_width {M4 24 M5 24 M6 32 M7 32}
set pin_depth {M4 84 M5 84 M6 69 M7 69}

# Collect the tracks of two layers between low and high, every step-th track, sorted along the edge.
proc edge_slots {layers low high step} {
  global block tech
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track [lsort -integer $tracks] {
      if {$track >= $low && $track <= $high} {
        if {$index % $step == 0} {
          lappend slots [list $track $layer]
        }
        incr index
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Place one pin on its edge, centred on a track, with an exact box.
proc put_pin {name edge slot} {
  global pin_width pin_depth die_width die_height
  lassign $slot track layer
  set half [expr {[dict get $pin_width $layer] / 2}]
  set depth [dict get $pin_depth $layer]
  switch $edge {
    west  {set box [list 0 [expr {$track - $half}] $depth [expr {$track + $half}]]}
    east  {set box [list [expr {$die_width - $depth}] [expr {$track - $half}] $die_width [expr {$track + $half}]]}
    south {set box [list [expr {$track - $half}] 0 [expr {$track + $half}] $depth]}
    north {set box [list [expr {$track - $half}] [expr {$die_height - $depth}] [expr {$track + $half}] $die_height]}
  }
  lassign $box x1 y1 x2 y2
  set centre [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
  set size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  lock_pin_shape $name $layer {*}$box
}

# Expand port patterns into names, in interface order.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over the slots of an edge, in the order given.
proc spread_pins {names edge slots} {
  set count [llength $names]
  set room [llength $slots]
  if {$room < $count} {
    error "pins: $count pins on the $edge edge, only $room slots"
  }
  set index 0
  foreach name $names {
    set slot [expr {$count == 1 ? $room / 2 : int(round($index * ($room - 1) / double($count - 1)))}]
    put_pin $name $edge [lindex $slots $slot]
    incr index
  }
  puts [format "pins: %d on the %s edge, %d slots" $count $edge $room]
}

# Interleave interfaces along an edge, each in its own order over the whole span.
proc interleave {groups} {
  set keyed {}
  set rank 0
  foreach group $groups {
    set names [port_names $group]
    set count [llength $names]
    set index 0
    foreach name $names {
      lappend keyed [list [expr {($index + 0.5) / $count}] $rank $name]
      incr index
    }
    incr rank
  }
  return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# West and east ports go in the spine's band on every second M4 and M6 track. Each interface spans the whole
# band: with the node response's 514 ports in the band's north half, its bus and the broadcast to the north
# slices overflowed the global route there.
set inset [ord::microns_to_dbu 0.1]
set band_slots [edge_slots {M4 M6} [expr {$spine_low + $inset}] [expr {$spine_high - $inset}] 2]
spread_pins [interleave {{ray_in_valid ray_in_ready ray_in_data* ray_in_tag*} {node_req_valid node_req_ready \
  node_req_addr*} {node_rsp_valid node_rsp_ready node_rsp_data*}}] west $band_slots
spread_pins [interleave {{leaf_valid leaf_ready leaf_data*} {tmax_valid tmax_ready tmax_data*}}] east $band_slots

# south edge, under the central channel where the register port's front end sits
set channel_slots [edge_slots {M5 M7} [expr {$channel_west + 4 * $inset}] [expr {$channel_east - 4 * $inset}] 2]
spread_pins [port_names {reg_clk reg_rst_n csr_req csr_ack csr_write csr_addr* csr_wdata* csr_rdata*}] south \
  $channel_slots

# Put the clock, the reset and the scan enable at the top of the central channel, where the clock trunk runs
# down to the spine.
set north_slots [edge_slots {M5 M7} $inset [expr {$die_width - $inset}] 4]
set taken {}
proc nearest_slot {x} {
  global north_slots
  set best 0
  set distance inf
  set index 0
  foreach slot $north_slots {
    if {abs([lindex $slot 0] - $x) < $distance} {
      set distance [expr {abs([lindex $slot 0] - $x)}]
      set best $index
    }
    incr index
  }
  return $best
}
set step [ord::microns_to_dbu 0.5]
foreach name {clk rst_n scan_en} offset {-1 1 3} {
  set slot [nearest_slot [expr {$channel_middle + $offset * $step}]]
  put_pin $name north [lindex $north_slots $slot]
  lappend taken $slot
}

# Scan ports go over what they connect to. A slice chain's pins face its slice's scan pin, which every scan wire
# reaches across a north-row slice on M7. The top's clk chains are stitched in strips of equal flop count from
# west to east, each entering through the west half of its strip and leaving through the east half, and its
# register clock chain sits with the register port.
set wanted {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  foreach direction {in out} {
    set port "scan_${direction}\[$chain\]"
    set net [$block findNet $port]
    set target ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rtu_slice"} {
        set box [$iterm getBBox]
        set target [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    lappend wanted [list $port $target]
  }
}
set top_chains [expr {[llength [lmap entry $wanted {if {[lindex $entry 1] eq ""} {set entry} else continue}]] / 2}]
set clk_chains [expr {$top_chains - 1}]
set placed {}
foreach entry $wanted {
  lassign $entry port target
  if {$target eq ""} {
    regexp {scan_(in|out)\[(\d+)\]} $port -> direction chain
    set quarter [expr {$direction eq "in" ? 0.25 : 0.75}]
    if {$chain < $clk_chains} {
      set target [expr {round(($chain + $quarter) * $die_width / double($clk_chains))}]
    } else {
      set target [expr {round($channel_middle + ($direction eq "in" ? -4 : 6) * $step)}]
    }
  }
  lappend placed [list $port $target]
}

# Keep their order and take the nearest free slot at or after the one before.
set last -1
set moved 0
foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $placed]] {
  lassign $entry port target
  set slot [expr {max([nearest_slot $target], $last + 1)}]
  while {[lsearch -exact $taken $slot] >= 0} {
    incr slot
  }
  if {$slot >= [llength $north_slots]} {
    error "pins: no north slot left for $port"
  }
  put_pin $port north [lindex $north_slots $slot]
  set moved [expr {max($moved, abs([lindex [lindex $north_slots $slot] 0] - $target))}]
  set last $slot
}
puts [format "pins: %d scan ports on the north edge, at most %.2f um from what they face" [llength $placed] \
  [ord::dbu_to_microns $moved]]

write_def $build_dir/pins.def
