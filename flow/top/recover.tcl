# Top power recovery and fill

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/power_recovery.tcl

read_db $build_dir/routed.odb
leave_crosstalk_uncured
read_kit_corners
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
set_propagated_clock [all_clocks]

# wire estimates and limits
set_wire_values
use_extraction_rules $extraction_rules
set_dont_use [concat $dont_use_cells [banned_cell_patterns]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set block [ord::get_db_block]
set slices [slice_instances]

# The kit's cells allow 320 ps of slew. Changed cells keep their loads under 288 ps, because sign-off read the
# slew at the load of a resized driver on a 100 um net at 331 ps where the flow held it under 304 ps (top-record-1).
set_max_transition 288 [current_design]

# timing before recovery
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Hold the cells on paths to and from the unit's ports. Their budgets count from a reference register, which
# flat timing picks among the slices' registers as well, and there a recovered output path read -8.3 ps where
# the top alone read +46.5 ps (flat timing of top-record-2).
set port_cells {}
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend port_cells $inst
  }
}
puts "recover: [llength $port_cells] cells on port paths held"
set setup_floor [expr {$recovery_slack + $recovery_margin}]
set hold_before [sta::worst_slack -min]
report_power_line recover before slow
puts [format "recover: before, worst slack %.1f ps, worst hold slack %.1f ps, floor %.1f ps" \
  [sta::worst_slack -max] $hold_before $setup_floor]

# Move cells to leaner masters. Flavour swaps keep their wires, resized cells are routed again. Changes keep
# 2 ps of hold above the margin, because the new wires of resized cells moved hold by up to 1.1 ps.
set changed [undo_limit_misses [recover_cells $setup_floor [expr {$hold_margin + 2}]]]
lassign [split_changes $changed] swapped resized
puts "recover: [llength $swapped] cells moved to a higher threshold flavour, [llength $resized] cells resized"
route_resized $resized
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/recover_drc.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the changed paths and limits on the new wires, and give a faster flavour where a path fell under the floor
# or a limit broke. Each round extracts afresh, because the timer's incremental updates, which the recovery rests
# on, skip changes of some tenths of a ps.
for {set round 1} {$round <= 5} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set restored [restore_flavours $changed $setup_floor]
  puts [format "recover: round %d, %d cells given a faster flavour, changed paths at %.2f ps at worst" \
    $round $restored [changed_slack $changed]]
  if {!$restored} {
    break
  }
}
set under [changed_under $changed $setup_floor]
if {[llength $under]} {
  puts "recover: [llength $under] changed cells under the floor, such as [join [lrange $under 0 9] {, }]"
  error "recover: [llength $under] changed cells hold less than $setup_floor ps of setup slack"
}
# The cells of paths under the hold margin are held, but a changed cell on a net of such a path moves its
# load by a fraction of a fF. That moved a held path from 13.079 to 13.074 ps, and from 9.500 to 9.474 ps
# (scan_in[1] to a spare flop's scan input at fast), so a fall under 0.05 ps is let through.
if {[sta::worst_slack -min] < min($hold_margin, $hold_before) - 0.05} {
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  error [format "recover: hold slack fell to %.3f ps from %.3f ps" [sta::worst_slack -min] $hold_before]
}
report_power_line recover after slow

# router check after fill
set recovered_dir $build_dir/recovered
file mkdir $recovered_dir
detailed_route -check_only -output_drc $recovered_dir/final_drc.rpt
set report [open $recovered_dir/final_drc.rpt]
puts "recover: [regexp -all {violation type} [read $report]] router markers after fill"
close $report

puts "recover: [llength [bare_ports]] signal ports without a buffer of their own"

# Free the port cells again for the round on sign-off's parasitics and for the ECO.
foreach inst $port_cells {
  $inst setDoNotTouch 0
}

# Write the layout before extraction, which drops the router's patches. Sign-off extracts it for the round.
write_db $recovered_dir/final.odb
write_def $recovered_dir/final.def
write_verilog -remove_cells $physical_cells $recovered_dir/final.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# clock arrivals on extracted wires
foreach scene {slow fast} {
  set top [mean_clock_arrival clk $scene]
  foreach inst $slices {
    lassign [slice_clock $inst $scene] arrival inside
    puts [format "recover: %s %-9s clock pin %6.1f ps, own tree %6.1f ps, registers %6.1f ps, %+5.1f ps from the top's" \
      $scene [$inst getName] $arrival $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $top}]]
  }
  branch_arrivals [dict remove [clock_branches] slices] $scene 1
  branch_arrivals [dict create reg_clk [clock_sinks [[[$block findInst reg_clk_root] findITerm Y] getNet]]] $scene 1
  puts [format "recover: %s insertion delay clk %.1f ps, reg_clk %.1f ps, mean over the registers" $scene \
    $top [mean_clock_arrival reg_clk $scene]]
}
puts [format "recover: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Stop where a changed path fell under the floor or a changed cell breaks a limit on the final wires.
set worst_changed [changed_slack $changed]
set breakers [limit_breakers $changed]
puts [format "recover: changed paths at %.2f ps at worst, floor %.1f ps, %d changed cells over a limit" \
  $worst_changed $setup_floor [llength $breakers]]
if {$worst_changed < $setup_floor || [llength $breakers]} {
  error "recover: the changed cells miss the setup floor or a slew or capacitance limit on the final wires"
}
