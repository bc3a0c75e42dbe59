# Slice placement

source flow/slice/settings.tcl
set_thread_count $thread_count

# design and constraints
read_kit_timing SS
read_db $build_dir/scan.odb
leave_crosstalk_uncured
read_sdc constraints/$design.func.sdc

# Free scan_en here, so that repair builds its buffer tree and sees the hold of the shift paths. Sign-off holds it
# in each mode.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
puts "place: global placement done"
report_worst_slack -max -digits 1

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
puts "place: electrical repair done"

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# Count placed cells by threshold flavour. The specification allows at most 25% SLVT.
array set flavour_count {R 0 L 0 SL 0}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    continue
  }
  incr flavour_count($flavour)
  incr placed
}
foreach flavour {R L SL} {
  puts [format "place: %-2s %6d cells %5.1f%%" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $placed}]]
}
puts [format "place: %d cells, worst slack %.1f ps, total negative slack %.1f ps" $placed [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# Route globally for a first look at congestion. The routes are not kept.
global_route -allow_congestion -verbose
puts "place: global route estimate done"
