# Top floorplan

source [file join [file dirname [info script]] settings.tcl]

# read the design
read_kit_views
read_kit_timing SS
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [slice_instances]
if {[llength $slices] != $slice_count} {
  error "found [llength $slices] slices, expected $slice_count"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# derive the die from the slice abstract
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
set column_pitch [snap_down [expr {$slice_width + $channel_width}] $slice_grid]
set channel [expr {$column_pitch - $slice_width}]
set west_x [snap_up $margin_x $slice_grid]
set south_y [snap_up [expr {$core_space + $south_margin_rows * $row_height + $slice_halo}] $row_height]
set north_y [snap_up [expr {$south_y + $slice_height + $spine_height}] $row_height]
set spine [expr {$north_y - $south_y - $slice_height}]
set die_width [snap_up [expr {$west_x + 3 * $column_pitch + $slice_width + $margin_x}] $slice_grid]
set die_height [snap_up [expr {$north_y + $slice_height + $slice_halo + $north_margin_rows * $row_height + $core_space}] $row_height]
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
puts [format "floorplan: channel %.3f um, spine %.3f um (y %.3f to %.3f)" $channel $spine [expr {$south_y + $slice_height}] $north_y]

# make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# place the slices, column j holding slice 2j south and 2j+1 north
foreach inst $slices {
  set number [lsearch $slices $inst]
  set column [expr {$number / 2}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$number % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: slice %d %s at (%.3f %.3f) %s" $number [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Keep rows in the spine, the central channel and the north and south
# margins. The margins hold the repeaters of the scan and register port pins,
# whose wires would otherwise detour to the nearest rows.
set spine_low [expr {$south_y + $slice_height + $slice_halo}]
set spine_high [expr {$north_y - $slice_halo}]
set south_margin [expr {$south_y - $slice_halo}]
set north_margin [expr {$north_y + $slice_height + $slice_halo}]
set channel_low [expr {$west_x + $column_pitch + $slice_width + $slice_halo}]
set channel_high [expr {$west_x + 2 * $column_pitch - $slice_halo}]
set core_low [expr {$core_space}]
set core_high [expr {$die_width - $core_space}]
set site_dbu [expr {round($site_width * $dbu)}]
set kept 0
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  set y [expr {$origin_y / double($dbu)}]
  odb::dbRow_destroy $row
  if {($y >= $spine_low - 1e-6 && $y + $row_height <= $spine_high + 1e-6)
      || $y + $row_height <= $south_margin + 1e-6 || $y >= $north_margin - 1e-6} {
    set low $core_low
    set high $core_high
  } else {
    set low $channel_low
    set high $channel_high
  }
  set x_dbu [expr {round(([snap_up [expr {$low - $core_space}] $site_width] + $core_space) * $dbu)}]
  set count [expr {int(floor(($high * $dbu - $x_dbu) / $site_dbu))}]
  odb::dbRow_create $block $name $row_site $x_dbu $origin_y $orient HORIZONTAL $count $site_dbu
  incr kept
}
puts "floorplan: $kept rows in the spine, the central channel and the margins"

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# count spine tracks
foreach layer_name {M2 M4 M6} {
  set layer [[$block getTech] findLayer $layer_name]
  set pitch [expr {[$layer getPitchY] / double($dbu)}]
  puts [format "floorplan: spine %s %d tracks (pitch %.3f um)" $layer_name \
    [expr {int(($north_y - $south_y - $slice_height) / $pitch)}] $pitch]
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
