# Top placement

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/scan.odb
leave_crosstalk_uncured
read_kit_timing SS
read_sdc $sdc_file

# Free scan_en, so that repair builds its buffer tree to the scan flops.
free_scan_enable
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the spine and the central channel from the slices
set slices [slice_instances]
set south_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]
set north_bottom [ord::dbu_to_microns [[[lindex $slices 1] getBBox] yMin]]
set channel_west [ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMax]]
set channel_east [ord::dbu_to_microns [[[lindex $slices 4] getBBox] xMin]]
puts [format "place: spine y %.3f to %.3f, central channel x %.3f to %.3f" $south_top $north_bottom $channel_west $channel_east]

# Place every signal pin at its locked box, so that the unit's abstract stays the same through the ECO.
source flow/top/unit_pins.tcl

# buffer the ports
buffer_ports

# Fence the register port's front end into the south end of the central
# channel. The group must hold the front end's logic and port buffers as well
# as its registers, because the placer keeps every other cell out of a region.
set fence_box [list [expr {$channel_west + $slice_halo}] $core_space [expr {$channel_east - $slice_halo}] $south_top]
set region [odb::dbRegion_create $block register_port]
odb::dbBox_create $region {*}[lmap value $fence_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region register_port]

# take the front end's named cells
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^([^.]+)\.} [$inst getName] -> first]} {
    foreach module $register_port_modules {
      if {[string first $module $first] >= 0} {
        dict set members $inst 1
      }
    }
  }
}
set named [dict size $members]

# add unnamed logic and port buffers that connect to members alone
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [string first . [$inst getName]] >= 0 || [$inst isBlock]} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $members $neighbour]} {
          incr inside
        } elseif {[string first . [$neighbour getName]] >= 0 || [$neighbour isBlock]} {
          incr outside
        }
      }
    }
    if {$inside > 0 && $outside == 0} {
      dict set members $inst 1
      set grown 1
    }
  }
}
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts [format "place: fence register_port x %.1f to %.1f, y %.1f to %.1f um, %d named cells and %d more" \
  {*}[lmap index {0 2 1 3} {lindex $fence_box $index}] $named [expr {[dict size $members] - $named}]]

# place timing-driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

# repair at the slow corner
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} > $build_dir/placed_paths.rpt

# Report where the spine's end modules landed. Their registers, less the
# per-column merges, should sit over the outer columns.
set west_end [expr {([ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMax]] + [ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMin]]) / 2}]
set east_end [expr {([ord::dbu_to_microns [[[lindex $slices 4] getBBox] xMax]] + [ord::dbu_to_microns [[[lindex $slices 6] getBBox] xMin]]) / 2}]
foreach {side modules} [list west $west_modules east $east_modules] {
  foreach module $modules {
    set places {}
    foreach inst [$block getInsts] {
      if {[string match u_$module.* [$inst getName]] && ![string match *.g_column* [$inst getName]]} {
        lappend places [ord::dbu_to_microns [[$inst getBBox] xMin]]
      }
    }
    set places [lsort -real $places]
    set count [llength $places]
    if {$count > 0} {
      puts [format "place: %s end %-13s %5d registers, x %.1f to %.1f um, median %.1f (end at %.1f)" $side $module \
        $count [lindex $places [expr {$count / 10}]] [lindex $places [expr {$count * 9 / 10}]] \
        [lindex $places [expr {$count / 2}]] [expr {$side eq "west" ? $west_end : $east_end}]]
    }
  }
}

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
