# Top spare cells

source [file join [file dirname [info script]] settings.tcl]
source flow/spares.tcl

read_db $build_dir/stitched.odb
leave_crosstalk_uncured
read_kit_timing SS
read_sdc $sdc_file
free_scan_enable
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# regions from the slices, the core and the register front end's fence
set slices [slice_instances]
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set south_bottom [expr {[lindex [microns [[lindex $slices 0] getBBox]] 1] - $slice_halo}]
set spine_y0 [expr {[lindex [microns [[lindex $slices 0] getBBox]] 3] + $slice_halo}]
set spine_y1 [expr {[lindex [microns [[lindex $slices 1] getBBox]] 1] - $slice_halo}]
set north_top [expr {[lindex [microns [[lindex $slices 1] getBBox]] 3] + $slice_halo}]
set channel_x0 [expr {[lindex [microns [[lindex $slices 2] getBBox]] 2] + $slice_halo}]
set channel_x1 [expr {[lindex [microns [[lindex $slices 4] getBBox]] 0] - $slice_halo}]
set group [$block findGroup register_port]
set fence [lindex [[$group getRegion] getBoundaries] 0]
set fence_box [microns $fence]

set regions [dict create \
  spine [list [list $core_x0 $spine_y0 $core_x1 $spine_y1]] \
  channel [list [list $channel_x0 $spine_y1 $channel_x1 $north_top]] \
  margin [list [list $core_x0 $north_top $core_x1 $core_y1] [list $core_x0 $core_y0 [lindex $fence_box 0] $south_bottom] \
    [list [lindex $fence_box 2] $core_y0 $core_x1 $south_bottom]] \
  front [list $fence_box]]
dict for {region boxes} $regions {
  puts "spares: region $region [join [lmap box $boxes {format {(%.2f %.2f %.2f %.2f)} {*}$box}] { }]"
}

# Keep the slices with their halos clear, and the fence of every region but its own.
set slice_boxes [lmap inst $slices {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $slice_halo}] [expr {$y0 - $slice_halo}] [expr {$x1 + $slice_halo}] [expr {$y1 + $slice_halo}]
}]
set blocked [dict create spine [list {*}$slice_boxes $fence_box] channel [list {*}$slice_boxes $fence_box] \
  margin [list {*}$slice_boxes $fence_box] front $slice_boxes]

# insert on the plan's grid and legalize with the design
set created [insert_spares top $regions $blocked [dict create front $group]]
detailed_placement
check_placement -verbose
fix_spares $created

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "spares: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
