# Slice routing

source flow/slice/settings.tcl
set_thread_count $thread_count

read_kit_corners
read_db $build_dir/cts.odb
leave_crosstalk_uncured
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# wire estimates and limits
source $platform/setRC.tcl
use_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally. The router stops here if overflow is left.
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "route: global route, worst slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_to_margin $hold_margin
detailed_placement
global_route -end_incremental

# Judge the global route before detailed routing.
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
set worst [sta::worst_slack -max]
puts [format "route: repaired global route, worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  $worst [sta::total_negative_slack -max] [sta::worst_slack -min]]
write_db $build_dir/grouted.odb
if {$worst < -$route_slack_limit} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps at global route, so detailed routing is not started"
}

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt

# Repair on extracted wires, hold 0.3 ps above the margin, because the wires that power recovery routes
# again moved an SRAM input's hold by 0.1 ps under it (integration-1).
repair_extracted [expr {$hold_margin + 0.3}] $extraction_rules $setup_margin

# Write the routed layout. Power recovery and fill follow in a stage of their own.
write_db $build_dir/routed.odb
puts [format "route: routed, worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
