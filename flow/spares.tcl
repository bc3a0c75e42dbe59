# Spare cells on the plan's grid

# Every spare and every tie cell that feeds one carries this prefix, which the flow's sweeps, the stitchers,
# the tap assignment, recovery and the ECO skip.
proc spare_name {name} {
  string match spare_* $name
}

# Read the plan rows of one level.
proc read_spare_plan {level} {
  set channel [open flow/spare_plan.tsv]
  set rows {}
  set header {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "spares: plan line with [llength $fields] fields, not [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    if {[dict get $row level] eq $level} {
      lappend rows $row
    }
  }
  close $channel
  if {![llength $rows]} {
    error "spares: no plan rows for $level in flow/spare_plan.tsv"
  }
  return $rows
}

# Sites of one region box (x0 y0 x1 y1, um) on the staggered grid. The outer rows lie on the box's edges, so that
# the grid covers them too, and a box lower than one pitch gets one row on its centre line.
proc grid_sites {box pitch_x pitch_y} {
  lassign $box x0 y0 x1 y1
  set rows [expr {int(ceil(($y1 - $y0) / $pitch_y - 1e-6)) + 1}]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch_x - 1e-6)))}]
  set step [expr {($x1 - $x0) / $columns}]
  set sites {}
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$rows == 2 ? ($y0 + $y1) / 2 : $y0 + $j * ($y1 - $y0) / ($rows - 1)}]
    if {$rows == 2 && $j == 1} {
      break
    }
    if {$j % 2 == 0 || $columns == 1} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend sites [list [expr {$x0 + ($i + 0.5) * $step}] $y]
      }
    } else {
      for {set i 0} {$i <= $columns} {incr i} {
        lappend sites [list [expr {$x0 + $i * $step}] $y]
      }
    }
  }
  return $sites
}

# Add a site wherever a point of the region, on a 2 um raster clear of the blocked boxes, lies further than
# reach from every site. The grid alone leaves such points in the gaps between macros and along the edges.
proc fill_gaps {sites boxes blocked reach} {
  set added 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
      for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
        set free 1
        foreach block $blocked {
          lassign $block bx0 by0 bx1 by1
          if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set covered 0
        foreach site $sites {
          if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend sites [list $x $y]
          incr added
        }
      }
    }
  }
  return $sites
}

# Move a site out of any blocked box (um) to the nearest point beside it.
proc clear_site {site blocked} {
  lassign $site x y
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 0.5}] $y [expr {$x - $x0}]] [list [expr {$x1 + 0.5}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 0.5}] [expr {$y - $y0}]] [list $x [expr {$y1 + 0.5}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  list $x $y
}

# Tie inputs of a spare: the pins tied high, the others low.
proc tied_high_pins {master} {
  if {[string match DFFASR* $master]} {
    return {RESETN SETN}
  }
  return {}
}

proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Create a tie cell beside a spare and return its net.
proc spare_tie {name master x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
  place_cell $tie $x $y
  return [list $tie $net]
}

# Insert one level's spares. regions maps a region to its boxes, blocked a region to the boxes kept clear in it,
# and groups a region to the placement group that its cells must join. Returns the new instances.
proc insert_spares {level regions blocked groups} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set created {}
  set mismatches {}
  set by_site {}
  foreach row [read_spare_plan $level] {
    set region [dict get $row region]
    set kind [dict get $row kind]
    set master_name [dict get $row master]_ASAP7_75t_[dict get $row flavour]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name for $kind in $region"
    }
    if {![dict exists $regions $region]} {
      error "spares: no region $region at the $level level"
    }

    # sites of every box of the region, cleared of the blocked boxes
    # The legalizer and the spread of kinds over a site take up to 2.5 um of the distance.
    set sites {}
    foreach box [dict get $regions $region] {
      foreach site [grid_sites $box [dict get $row pitch_x_um] [dict get $row pitch_y_um]] {
        lappend sites [clear_site $site [dict get $blocked $region]]
      }
    }
    set sites [fill_gaps $sites [dict get $regions $region] [dict get $blocked $region] \
      [expr {[dict get $row max_distance_um] - 2.5}]]
    if {[llength $sites] != [dict get $row count]} {
      lappend mismatches "$region $kind [llength $sites] sites, plan [dict get $row count]"
    }

    # Spread the kinds that share a site over three rows and a few columns.
    set index 0
    foreach site $sites {
      set key "$region [dict get $row pitch_x_um] [dict get $row pitch_y_um] $site"
      set slot [expr {[dict exists $by_site $key] ? [dict get $by_site $key] : 0}]
      dict set by_site $key [expr {$slot + 1}]
      lassign $site x y
      set x [expr {$x + ($slot / 3 - 1) * 1.2}]
      set y [expr {$y + ($slot % 3 - 1) * 0.27}]

      set name [format "spare_%s_%s_%03d" $kind $region $index]
      set inst [odb::dbInst_create $block $master $name]
      place_cell $inst $x $y
      lassign [spare_tie spare_tie_lo_${kind}_${region}_[format %03d $index] TIELOx1_ASAP7_75t_R \
        [expr {$x + 0.6}] $y] low low_net
      set high_pins [tied_high_pins $master_name]
      set new [list $inst $low]
      if {[llength $high_pins]} {
        lassign [spare_tie spare_tie_hi_${kind}_${region}_[format %03d $index] TIEHIx1_ASAP7_75t_R \
          [expr {$x + 0.9}] $y] high high_net
        lappend new $high
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        $iterm connect [expr {[[$iterm getMTerm] getName] in $high_pins ? $high_net : $low_net}]
      }

      # Hold the ties and their nets, or repair gives every pin of a spare flop a tie cell of its own. Only
      # combinational spares are held themselves: a held flop or clock gate stops the tree builder.
      foreach cell [lrange $new 1 end] {
        $cell setDoNotTouch 1
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
      }
      if {[dict get $row clock] eq "-"} {
        $inst setDoNotTouch 1
      }
      if {[dict exists $groups $region]} {
        foreach cell $new {
          [dict get $groups $region] addInst $cell
        }
      }
      lappend created {*}$new
      incr index
    }
    puts "spares: $level $region $kind [llength $sites] of $master_name"
  }
  if {[llength $mismatches]} {
    error "spares: the grid differs from the plan's counts: [join $mismatches {; }]"
  }
  global_connect
  return $created
}

# Fix the spares where the legalizer put them, so that later placement steps and the ECO leave them in place.
proc fix_spares {created} {
  foreach inst $created {
    $inst setPlacementStatus FIRM
  }
  puts "spares: [llength $created] cells fixed in place"
}
