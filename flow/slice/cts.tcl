# Slice clock tree

source flow/slice/settings.tcl
set_thread_count $thread_count

read_kit_corners
read_db $build_dir/spares.odb
leave_crosstalk_uncured
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]

# wire estimates and limits
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# one tree from the clk pin
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
report_cts

# Re-read the constraints with the tree built, so that the port budgets count from the mean register clock
# arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the chains by clock arrival, so that shift links launch late and capture early.
source flow/scan_reorder.tcl
reorder_scan_chains $build_dir/stitch_order.tsv $build_dir/scan_order.tsv
estimate_parasitics -placement

# tree reports
foreach scene {slow fast} {
  report_clock_latency -clock clk -scenes $scene
}
report_clock_skew -setup
report_clock_skew -hold

check_clock_arrival cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold_to_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts [format "cts: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
