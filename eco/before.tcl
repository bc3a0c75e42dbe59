# Frozen layout under the update's wires

# The frozen design's Liberty, with the update's extraction rules and layer RC
set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
source eco/eco_steps.tcl
set_thread_count $thread_count
file mkdir $build_dir

read_kit_corners
read_db $::env(ECO_FROZEN)/final.odb
set ::clock_tree_built 1
if {$level eq "slice"} {
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $wire_values
} else {
  read_sdc $sdc_file
  free_scan_enable
  set_wire_values
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# banned instances of the frozen layout
set banned [banned_instances $block]
dict for {master count} [count_by_master $banned] {
  puts "eco: before $master $count"
}
puts "eco: before [llength $banned] banned instances"

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_eco_timing before
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# slack at each banned gate's inputs, for the choice of its replacement
write_slacks $build_dir/slacks.tsv $block
puts "eco: slacks of the banned gates' inputs in $build_dir/slacks.tsv"
