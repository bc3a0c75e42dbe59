# Top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

read_db $build_dir/cts.odb
leave_crosstalk_uncured
read_kit_corners
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
set_propagated_clock [all_clocks]

# wire estimates and limits
set_wire_values
use_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Keep 70% of M2, where the router does not see the cells' pin access. At 80%, single M2 edges beside the
# north slices' pin edge went a track over in the spine of the smaller slices.
set_global_routing_layer_adjustment M2 0.3

set block [ord::get_db_block]
set slices [slice_instances]

# Route globally and stop on overflow. The router writes its report only when gcells overflow.
proc route_globally {stage} {
  global build_dir
  file delete -force $build_dir/route_congestion.rpt
  global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
  set overflow 0
  if {[file exists $build_dir/route_congestion.rpt]} {
    set report [open $build_dir/route_congestion.rpt]
    set overflow [regexp -all {violation type:} [read $report]]
    close $report
  }
  puts "route: $overflow overflowing gcells $stage"
  if {$overflow > 0} {
    error "route: the global route overflows in $overflow gcells $stage, so detailed routing is not started"
  }
}
route_globally "after the clock tree"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "route: global route, worst slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Balance the clk branches again on the global routes, whose layers the clock tree step could only estimate.
balance_clock_branches clk_delay_route 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_to_margin $hold_margin
buffer_bare_ports route
detailed_placement
global_route -end_incremental

# Judge the global route before detailed routing.
route_globally "after repair"
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_wire_length -summary -global_route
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

# repair on extracted wires
# Repair hold 1.1 ps above the margin. Power recovery routes the resized cells' nets again, which moved hold
# by up to 1.1 ps on changed paths (recover-1) and by 0.2 ps on held port paths of the top.
set routed_hold_margin [expr {$hold_margin + 1.1}]
repair_extracted $routed_hold_margin $extraction_rules $setup_margin

# Write the routed layout. Power recovery and fill follow in a stage of their own.
write_db $build_dir/routed.odb
puts [format "route: routed, worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
