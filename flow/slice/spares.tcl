# Slice spare cells

source flow/slice/settings.tcl
source flow/spares.tcl
set_thread_count $thread_count

read_kit_timing SS
read_db $build_dir/stitched.odb
leave_crosstalk_uncured
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# core box, and the macros with their halos kept clear
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y}] [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]]
  }
}

# insert on the plan's grid and legalize with the design
set created [insert_spares slice [dict create core [list $core_box]] [dict create core $blocked] {}]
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
