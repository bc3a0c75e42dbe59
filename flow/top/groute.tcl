# Top global route

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/placed.odb
read_kit_timing SS
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file delete -force $build_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
write_guides $build_dir/groute.guide

# The router writes the report only when gcells overflow, so an empty one
# stands for none.
if {![file exists $build_dir/congestion.rpt]} {
  close [open $build_dir/congestion.rpt w]
}
set report [open $build_dir/congestion.rpt]
set overflow [regexp -all {violation type:} [read $report]]
close $report
puts "groute: $overflow overflowing gcells"

# Count the nets that run through the spine on the horizontal layers at each
# channel line and every 25 um along it. Only M7 crosses the slices, so these
# cuts carry every top wire between the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [slice_instances]
set spine_low [[[lindex $slices 0] getBBox] yMax]
set spine_high [[[lindex $slices 1] getBBox] yMin]
set die_high [[$block getDieArea] xMax]
set cuts {}
foreach index {0 1 2} {
  set west [[[lindex $slices [expr {2 * $index}]] getBBox] xMax]
  set east [[[lindex $slices [expr {2 * $index + 2}]] getBBox] xMin]
  lappend cuts [expr {($west + $east) / 2}]
}
for {set x [expr {25 * $dbu}]} {$x < $die_high} {incr x [expr {25 * $dbu}]} {
  lappend cuts $x
}
set cuts [lsort -integer -unique $cuts]
foreach cut $cuts {
  set crossing($cut) 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set spans {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL" && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach cut $cuts {
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr crossing($cut)
        break
      }
    }
  }
}
set tracks 0
foreach layer_name {M4 M6} {
  set layer [[$block getTech] findLayer $layer_name]
  incr tracks [expr {int(($spine_high - $spine_low) / [$layer getPitchY])}]
}
set busiest 0
foreach cut $cuts {
  set busiest [expr {max($busiest, $crossing($cut))}]
  puts [format "groute: spine at x %6.1f um, %4d nets across, %3.0f%% of %d M4 and M6 tracks" \
    [expr {$cut / double($dbu)}] $crossing($cut) [expr {100.0 * $crossing($cut) / $tracks}] $tracks]
}
puts "groute: busiest spine cut $busiest nets"

# time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/groute_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} > $build_dir/groute_paths.rpt
report_wire_length -summary -global_route

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
