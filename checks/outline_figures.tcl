# Figures that size an outline

set level $::env(OUTLINE_LEVEL)
set database $::env(OUTLINE_DATABASE)
set name "outline $level"
set started [clock milliseconds]

proc fail {text} {
  global name
  puts "$name: FAIL, $text"
  exit 1
}

proc say {text} {
  global name
  puts "$name: $text"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# stop on a missing input
if {$level ni {slice top}} {
  fail "level $level is neither slice nor top"
}
if {![file readable $database]} {
  fail "cannot read $database"
}
source flow/$level/settings.tcl
set_thread_count $thread_count
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set expected [expr {$level eq "slice" ? "rtu_slice" : "rtu"}]
if {[$block getName] ne $expected} {
  fail "$database holds [$block getName], not $expected"
}
set die [$block getDieArea]
set core [$block getCoreArea]
say [format "read %s in %s, die %.3f x %.3f um, core %.1f um2" $database [elapsed] \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$core dx]] * [microns [$core dy]]}]]

# Sort every instance by master type. Fillers and decaps are fill, taps are counted apart from the cells.
proc cell_kind {master} {
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return fill
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return other
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach kind {cell tap fill macro other} {
  set placed_count($kind) 0
  set placed_area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set kind [cell_kind [$inst getMaster]]
  incr placed_count($kind)
  set placed_area($kind) [expr {$placed_area($kind) + [master_area [$inst getMaster]]}]
}
if {$placed_count(cell) == 0 || $unplaced > 0} {
  fail "$unplaced of [llength [$block getInsts]] instances of $database are not placed"
}
if {$placed_count(other) > 0} {
  fail "$placed_count(other) instances of an unknown master type"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach kind {cell tap fill macro} title {"standard cells" "taps" "fill" "macros"} {
  say [format "placed %-14s %7d  %10.1f um2  %5.1f%% of the core" $title $placed_count($kind) $placed_area($kind) \
    [expr {100.0 * $placed_area($kind) / $core_area}]]
}
say [format "placed cells and taps %.1f um2, with macros %.1f%% of the core" \
  [expr {$placed_area(cell) + $placed_area(tap)}] \
  [expr {100.0 * ($placed_area(cell) + $placed_area(tap) + $placed_area(macro)) / $core_area}]]

# Sum the synthesized netlist by the outlines of its masters, the way the floorplan check does.
if {$level eq "slice"} {
  set netlist [expr {[info exists ::env(OUTLINE_NETLIST)] ? $::env(OUTLINE_NETLIST) : ""}]
  if {![file readable $netlist]} {
    fail "cannot read the synthesized netlist $netlist"
  }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set synth_count(cell) 0
  set synth_count(macro) 0
  set synth_area(cell) 0.0
  set synth_area(macro) 0.0
  foreach {line master_name} [regexp -all -line -inline {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "cell"}]
    incr synth_count($kind)
    set synth_area($kind) [expr {$synth_area($kind) + [master_area $master]}]
  }
  if {$synth_count(cell) == 0 || $synth_count(macro) == 0} {
    fail "no cell or no macro of $netlist has a master in $database"
  }
  foreach kind {cell macro} title {"standard cells" "macros"} {
    say [format "synthesized %-14s %7d  %10.1f um2  %5.1f%% of the core" $title $synth_count($kind) \
      $synth_area($kind) [expr {100.0 * $synth_area($kind) / $core_area}]]
  }
  set synth_total [expr {$synth_area(cell) + $synth_area(macro)}]
  say [format "synthesized total %.1f um2, %.1f%% of the %.1f um2 core" $synth_total \
    [expr {100.0 * $synth_total / $core_area}] $core_area]
}

# pins
# Give each signal pin the edge that its box touches, and its centre along that edge.
proc pin_edges {} {
  global block die
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "pin [$bterm getName] has no shape"
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
          lappend pins [list west $layer [expr {([$box yMin] + [$box yMax]) / 2.0}] [$bterm getName]]
        } elseif {[$box xMax] >= [$die xMax]} {
          lappend pins [list east $layer [expr {([$box yMin] + [$box yMax]) / 2.0}] [$bterm getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
          lappend pins [list south $layer [expr {([$box xMin] + [$box xMax]) / 2.0}] [$bterm getName]]
        } elseif {[$box yMax] >= [$die yMax]} {
          lappend pins [list north $layer [expr {([$box xMin] + [$box xMax]) / 2.0}] [$bterm getName]]
        } else {
          fail "pin [$bterm getName] lies on no edge"
        }
      }
    }
  }
  return $pins
}

# Smallest and most common spacing of centres on one layer, in um. Pins on different layers may overlap, so
# the edge's own row gives no pitch.
proc spacings {centres} {
  set centres [lsort -real $centres]
  if {[llength $centres] < 2} {
    return {- -}
  }
  set counts [dict create]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    dict incr counts [expr {round($high - $low)}]
  }
  set smallest [lindex [lsort -integer [dict keys $counts]] 0]
  set typical [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  return [list [format %.3f [microns $smallest]] [format %.3f [microns $typical]]]
}

set pins [pin_edges]
say [format "%-6s %-6s %5s  %-19s %9s  %9s  %9s" edge layer pins "span (um)" length "min pitch" typical]
foreach edge {west east south north} {
  set edge_pins [lsearch -all -inline -index 0 $pins $edge]
  if {[llength $edge_pins] == 0} {
    continue
  }
  set layers [lsort -unique [lmap pin $edge_pins {lindex $pin 1}]]
  foreach layer [concat $layers all] {
    set selected [expr {$layer eq "all" ? $edge_pins : [lsearch -all -inline -index 1 $edge_pins $layer]}]
    set centres [lmap pin $selected {lindex $pin 2}]
    set low [tcl::mathfunc::min {*}$centres]
    set high [tcl::mathfunc::max {*}$centres]
    lassign [spacings $centres] smallest typical
    if {$layer eq "all"} {
      lassign {- -} smallest typical
    }
    say [format "%-6s %-6s %5d  %8.3f - %8.3f %9.3f  %9s  %9s" $edge $layer [llength $selected] \
      [microns $low] [microns $high] [microns [expr {$high - $low}]] $smallest $typical]
  }
}
set edges [lsort -unique [lmap pin $pins {lindex $pin 0}]]
if {$level eq "slice" && $edges ne "north"} {
  fail "slice signal pins on edges $edges, not on the north edge alone"
}
if {$level eq "top" && [llength $edges] != 4} {
  fail "unit pins on edges $edges, not on all four"
}
say "pins read in [elapsed]"

# global route
# Route the final layout again on the route stage's layers and adjustment, with its detailed wires dropped in
# this session alone, because the router leaves every net that already has wires unrouted.
set adjustment [expr {$level eq "slice" ? $routing_adjustment : $route_layer_adjustment}]
if {[info exists ::env(OUTLINE_ADJUSTMENT)] && $::env(OUTLINE_ADJUSTMENT) ne ""} {
  set adjustment $::env(OUTLINE_ADJUSTMENT)
}
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $adjustment
tee -variable route_report {global_route -allow_congestion -verbose}
say "global route on $signal_layers, clock $clock_layers, adjustment $adjustment,\
  $dropped routed nets cleared first, in [elapsed]"

# Read the router's own table of resource, demand and overflow per layer.
if {![regexp {GRT-0096[^\n]*\n[^\n]*\n-+\n(.*?)\n-+\nTotal\s+([^\n]*)} $route_report -> layer_rows total_row]} {
  fail "the router's congestion table was not found"
}
set routed_layers {}
say [format "%-6s %10s %10s %8s %9s" layer resource demand usage overflow]
foreach row [split $layer_rows \n] {
  set pattern {^(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)}
  if {![regexp $pattern $row -> layer resource demand usage horizontal vertical overflow]} {
    fail "cannot read the router's row: $row"
  }
  if {$resource == 0} {
    continue
  }
  set router_demand($layer) $demand
  set router_resource($layer) $resource
  lappend routed_layers $layer
  say [format "%-6s %10d %10d %7.2f%% %9d" $layer $resource $demand $usage $overflow]
}
lassign $total_row resource demand usage
say [format "%-6s %10d %10d %8s" total $resource $demand $usage]

# gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "the router left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set horizontal_layers {}
foreach layer $routed_layers {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lappend horizontal_layers $layer
  }
}

# Find the rows of slices and the gcell rows of the spine between them.
if {$level eq "top"} {
  set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rtu_slice" ? $inst : [continue]}}]
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices placed, not 8"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $slices {expr {[[$inst getBBox] yMax] < $middle ? $inst : [continue]}}]]
  set north_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $slices {expr {[[$inst getBBox] yMin] > $middle ? $inst : [continue]}}]]
  if {[llength $south_row] != 4 || [llength $north_row] != 4} {
    fail "slices stand [llength $south_row] south and [llength $north_row] north of the middle, not four and four"
  }
  set spine_low [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]
  set spine_high [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]
  set spine_rows {}
  for {set j 0} {$j < $rows} {incr j} {
    set centre [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    if {$centre > $spine_low && $centre < $spine_high} {
      lappend spine_rows $j
      set in_spine($j) 1
    }
  }
  if {[llength $spine_rows] == 0} {
    fail "no gcell row lies in the spine"
  }
}

# Count the router's wires on every gcell edge from its guides, and mark the nets that cross each edge column of
# the spine. A guide covers the gcells of one segment, and each gcell edge inside it holds one wire, or as many
# tracks as a non-default rule's width and two spacings span. The edge of gcell (i, j) leads to gcell i + 1 on
# a horizontal layer and to j + 1 on a vertical one.
set guides 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  array unset crossed
  foreach guide [$net getGuides] {
    incr guides
    set layer [$guide getLayer]
    set layer_name [$layer getName]
    set tracks 1
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      set tracks [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / [$layer getPitch]))}]
    }
    set box [$guide getBox]
    set i_low [$grid getXIdx [expr {[$box xMin] + 1}]]
    set i_high [$grid getXIdx [expr {[$box xMax] - 1}]]
    set j_low [$grid getYIdx [expr {[$box yMin] + 1}]]
    set j_high [$grid getYIdx [expr {[$box yMax] - 1}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set j $j_low} {$j <= $j_high} {incr j} {
        for {set i $i_low} {$i < $i_high} {incr i} {
          incr wires($layer_name,$i,$j) $tracks
          if {[info exists in_spine($j)]} {
            set crossed($layer_name,$i) 1
            set crossed(all,$i) 1
            if {$layer_name in {M4 M6}} {
              set crossed(upper,$i) 1
            }
          }
        }
      }
    } else {
      for {set i $i_low} {$i <= $i_high} {incr i} {
        for {set j $j_low} {$j < $j_high} {incr j} {
          incr wires($layer_name,$i,$j) $tracks
        }
      }
    }
  }
  foreach key [array names crossed] {
    incr crossing($key)
  }
}
if {$guides == 0} {
  fail "the global route left no guides"
}

# Read capacity and use of every gcell that holds wires, on every layer. Capacity is the layer's whole track
# count, and use takes in the tracks that the adjustment and the blockages remove, so the usable tracks of an
# edge are its capacity less use plus its wires. A horizontal layer has no edge east of the last column, and a
# vertical one none north of the last row.
foreach layer $routed_layers {
  set guide_demand($layer) 0
  set full_edges($layer) 0
  set layer_object($layer) [$tech findLayer $layer]
  set direction($layer) [expr {$layer in $horizontal_layers ? "horizontal" : "vertical"}]
}
foreach key [array names wires] {
  lassign [split $key ,] layer i j
  set holds($i,$j) 1
}
set gcells {}
foreach gcell [array names holds] {
  lassign [split $gcell ,] i j
  set gcell_used(horizontal) 0
  set gcell_used(vertical) 0
  set gcell_usable(horizontal) 0
  set gcell_usable(vertical) 0
  foreach layer $routed_layers {
    if {$direction($layer) eq "horizontal" ? $i == $columns - 1 : $j == $rows - 1} {
      continue
    }
    set count [expr {[info exists wires($layer,$i,$j)] ? $wires($layer,$i,$j) : 0}]
    set capacity [expr {int([$grid getCapacity $layer_object($layer) $i $j])}]
    set use [expr {int([$grid getUsage $layer_object($layer) $i $j])}]
    if {$count > $use} {
      fail "the edge of gcell $i $j on $layer holds $count tracks of wire, more than the router's use of $use"
    }
    set edge_usable [expr {$capacity - $use + $count}]
    incr guide_demand($layer) $count
    if {$count > 0 && $count >= $edge_usable} {
      incr full_edges($layer)
    }
    incr gcell_used($direction($layer)) $count
    incr gcell_usable($direction($layer)) $edge_usable
  }
  set ratio 0.0
  foreach way {horizontal vertical} {
    if {$gcell_used($way) > 0} {
      set share [expr {$gcell_usable($way) > 0 ? double($gcell_used($way)) / $gcell_usable($way) : 1e9}]
      set ratio [expr {max($ratio, $share)}]
    }
  }
  lappend gcells [list $i $j $gcell_used(horizontal) $gcell_usable(horizontal) $gcell_used(vertical) \
    $gcell_usable(vertical) $ratio [expr {$gcell_used(horizontal) + $gcell_used(vertical)}]]
}

# Check the guides against the router's demand, and the usable tracks summed over the die against its
# resource, layer by layer.
say [format "%-6s %10s %10s %10s %10s %10s" layer "guides" "demand" "usable" "resource" "full edges"]
foreach layer $routed_layers {
  set horizontal [expr {$direction($layer) eq "horizontal"}]
  set free 0
  for {set i 0} {$i < $columns - $horizontal} {incr i} {
    for {set j 0} {$j < $rows - 1 + $horizontal} {incr j} {
      set capacity [$grid getCapacity $layer_object($layer) $i $j]
      incr free [expr {int($capacity) - int([$grid getUsage $layer_object($layer) $i $j])}]
    }
  }
  set usable_sum [expr {$free + $guide_demand($layer)}]
  say [format "%-6s %10d %10d %10d %10d %10d" $layer $guide_demand($layer) $router_demand($layer) $usable_sum \
    $router_resource($layer) $full_edges($layer)]
  if {abs($guide_demand($layer) - $router_demand($layer)) > 0.005 * $router_demand($layer)} {
    fail "guides on $layer give $guide_demand($layer) tracks, the router's demand is $router_demand($layer)"
  }
  if {abs($usable_sum - $router_resource($layer)) > 0.005 * $router_resource($layer)} {
    fail "gcells on $layer give $usable_sum usable tracks, the router's resource is $router_resource($layer)"
  }
}

# tightest gcells
# Rank each gcell by the fuller of its two directions, wire tracks against usable tracks over the layers of
# that direction.
proc gcell_box {i j} {
  global grid_x grid_y
  return [format "(%.1f, %.1f) (%.1f, %.1f)" [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] \
    [microns [lindex $grid_x [expr {$i + 1}]]] [microns [lindex $grid_y [expr {$j + 1}]]]]
}
set gcells [lsort -real -decreasing -index 6 [lsort -integer -decreasing -index 7 $gcells]]
say "tightest gcells, wire tracks of usable tracks, horizontal and vertical layers"
foreach gcell [lrange $gcells 0 4] {
  lassign $gcell i j horizontal_used horizontal_usable vertical_used vertical_usable ratio
  say [format "  %-30s %4d of %4d  %4d of %4d  %4.0f%%" [gcell_box $i $j] $horizontal_used $horizontal_usable \
    $vertical_used $vertical_usable [expr {100.0 * $ratio}]]
}
set over 0
foreach gcell $gcells {
  if {[lindex $gcell 6] >= 0.9} {
    incr over
  }
}
say "gcells at 90% or more in one direction: $over of [llength $gcells] that hold wires"
say "gcells read in [elapsed]"

if {$level eq "slice"} {
  say "PASS, figures read in [elapsed]"
  exit 0
}

# spine cuts
# A vertical line at x crosses the horizontal edge of the gcell column whose centre lies at or west of x and
# whose eastern neighbour's centre lies east of it.
proc cut_column {x} {
  global grid_x columns
  for {set i 0} {$i < $columns - 1} {incr i} {
    set next_centre [expr {([lindex $grid_x [expr {$i + 1}]] + [lindex $grid_x [expr {$i + 2}]]) / 2}]
    if {$next_centre > $x} {
      return $i
    }
  }
  return [expr {$columns - 2}]
}

# Wire tracks and usable tracks of one layer over the spine's rows at one edge column.
proc spine_tracks {layer i} {
  global grid spine_rows layer_object wires
  set used 0
  set usable 0
  foreach j $spine_rows {
    set count [expr {[info exists wires($layer,$i,$j)] ? $wires($layer,$i,$j) : 0}]
    incr used $count
    set capacity [$grid getCapacity $layer_object($layer) $i $j]
    incr usable [expr {int($capacity) - int([$grid getUsage $layer_object($layer) $i $j]) + $count}]
  }
  return [list $used $usable]
}

proc cut_figures {i} {
  global crossing
  set figures {}
  foreach layer {M2 M4 M6 upper all} {
    lappend figures [expr {[info exists crossing($layer,$i)] ? $crossing($layer,$i) : 0}]
  }
  return [concat $figures [spine_tracks M4 $i] [spine_tracks M6 $i]]
}

foreach layer {M4 M6} {
  if {$layer ni $horizontal_layers} {
    fail "$layer is not a horizontal routing layer of the top"
  }
}
set cuts {}
for {set x [expr {25 * $dbu}]} {$x < [$die xMax]} {incr x [expr {25 * $dbu}]} {
  lappend cuts [list $x ""]
}
foreach west [lrange $south_row 0 2] east [lrange $south_row 1 3] number {1 2 3} {
  lappend cuts [list [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}] "channel $number"]
}
set cuts [lsort -integer -index 0 $cuts]
say [format "spine %.2f to %.2f um, %d gcell rows" [microns $spine_low] [microns $spine_high] [llength $spine_rows]]
say "nets across the spine on M4, M6, either, and on any horizontal layer; wire tracks of the usable tracks"
say [format "%-18s %5s %5s %6s %5s %13s %13s %13s %6s" "cut x (um)" M4 M6 either any "M4 tracks" "M6 tracks" \
  "M4 and M6" share]
proc cut_line {title i} {
  lassign [cut_figures $i] m2 m4 m6 upper all m4_used m4_usable m6_used m6_usable
  set used [expr {$m4_used + $m6_used}]
  set usable [expr {$m4_usable + $m6_usable}]
  say [format "%-18s %5d %5d %6d %5d %6d of %4d %6d of %4d %6d of %4d %5.0f%%" $title $m4 $m6 $upper $all \
    $m4_used $m4_usable $m6_used $m6_usable $used $usable [expr {$usable > 0 ? 100.0 * $used / $usable : 0}]]
  if {$usable <= 0} {
    fail "no usable M4 or M6 track at $title"
  }
}
foreach cut $cuts {
  lassign $cut x title
  cut_line [string trim [format "%.1f %s" [microns $x] $title]] [cut_column $x]
}

# Find the edge column with the most nets across on M4 or M6 and the one with the fewest spare tracks.
set busiest -1
set tightest -1
for {set i 0} {$i < $columns - 1} {incr i} {
  lassign [cut_figures $i] m2 m4 m6 upper all m4_used m4_usable m6_used m6_usable
  set spare [expr {$m4_usable + $m6_usable - $m4_used - $m6_used}]
  if {$busiest < 0 || $upper > $busiest_nets} {
    set busiest $i
    set busiest_nets $upper
  }
  if {$tightest < 0 || $spare < $tightest_spare} {
    set tightest $i
    set tightest_spare $spare
  }
}
cut_line [format "busiest %.1f" [microns [lindex $grid_x [expr {$busiest + 1}]]]] $busiest
cut_line [format "least spare %.1f" [microns [lindex $grid_x [expr {$tightest + 1}]]]] $tightest
say "spine cuts read in [elapsed]"

# cells by region
# Regions follow the slices' outlines: the margins above and below the rows of slices, the spine between them,
# the three channels, and the ends beside the outer columns. A cell belongs to the region of its centre.
set south_low [tcl::mathfunc::min {*}[lmap inst $south_row {[$inst getBBox] yMin}]]
set north_high [tcl::mathfunc::max {*}[lmap inst $north_row {[$inst getBBox] yMax}]]
set column_edges {}
foreach inst $south_row {
  lappend column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set regions [list \
  [list "south margin" [$die xMin] [$die yMin] [$die xMax] $south_low] \
  [list "north margin" [$die xMin] $north_high [$die xMax] [$die yMax]] \
  [list "spine" [$die xMin] $spine_low [$die xMax] $spine_high] \
  [list "west end" [$die xMin] $south_low [lindex $column_edges 0] $spine_low] \
  [list "west end" [$die xMin] $spine_high [lindex $column_edges 0] $north_high] \
  [list "east end" [lindex $column_edges 7] $south_low [$die xMax] $spine_low] \
  [list "east end" [lindex $column_edges 7] $spine_high [$die xMax] $north_high]]
foreach number {1 2 3} title {"west channel" "central channel" "east channel"} {
  set west [lindex $column_edges [expr {2 * $number - 1}]]
  set east [lindex $column_edges [expr {2 * $number}]]
  lappend regions [list $title $west $south_low $east $spine_low] [list $title $west $spine_high $east $north_high]
}
set region_names {"spine" "central channel" "north margin" "south margin" "west channel" "east channel" "west end" \
  "east end" "over slices"}
foreach region $region_names {
  foreach kind {cell tap} {
    set region_count($region,$kind) 0
    set region_area($region,$kind) 0.0
  }
  set row_area($region) 0.0
}

proc region_of {x y} {
  global regions
  foreach region $regions {
    lassign $region title x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      return $title
    }
  }
  return "over slices"
}

foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind ni {cell tap}} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr region_count($region,$kind)
  set region_area($region,$kind) [expr {$region_area($region,$kind) + [master_area [$inst getMaster]]}]
}

# Give each region the area of the rows inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach region $regions {
    lassign $region title x_low y_low x_high y_high
    set width [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    if {$width > 0 && $height > 0} {
      set row_area($title) [expr {$row_area($title) + [microns $width] * [microns $height]}]
    }
  }
}

say [format "%-16s %7s %10s %6s %9s %10s %8s" region cells "area (um2)" taps "tap area" "row area" density]
set total_count 0
foreach region $region_names {
  set used [expr {$region_area($region,cell) + $region_area($region,tap)}]
  say [format "%-16s %7d %10.1f %6d %9.1f %10.1f %7.1f%%" $region $region_count($region,cell) \
    $region_area($region,cell) $region_count($region,tap) $region_area($region,tap) $row_area($region) \
    [expr {$row_area($region) > 0 ? 100.0 * $used / $row_area($region) : 0}]]
  incr total_count $region_count($region,cell)
}
if {$total_count != $placed_count(cell)} {
  fail "regions hold $total_count cells, the layout $placed_count(cell)"
}
if {$region_count(over slices,cell) > 0} {
  fail "$region_count(over slices,cell) cells stand over the slices"
}
say "PASS, figures read in [elapsed]"
