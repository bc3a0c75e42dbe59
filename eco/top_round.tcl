# Top ECO, second round: repair on sign-off's own parasitics of the first round's layout
#
# The first round (eco/top.tcl) repairs on the flow's extraction, which read the top ECO's setup 32.4 ps
# better than sign-off (+32.5 against +0.1 ps at SS) and a scan input's slew under 272 ps where sign-off read
# 333 ps (signoff-make-3, top-eco-signoff-5). Read into this flow, sign-off's parasitics of the same layout
# give -0.3 ps and 333.1 ps, within 0.4 ps of sign-off (eco-round-1). This round applies the clock trim, times
# the first round's layout on those parasitics, resizes or buffers the paths under the floor and repairs slew,
# then legalizes the changed cells and routes their nets again. Cells and nets that it does not change keep
# sign-off's parasitics as they were.

source flow/top/settings.tcl
source eco/eco_steps.tcl

read_kit_corners
read_db $::env(ECO_ROUND_IN)/final.odb
leave_crosstalk_uncured
set ::clock_tree_built 1

# Sign-off's slew limit is 320 ps. Sign-off's own parasitics leave no reading error to allow for, but the
# nets that this round routes again are estimated until they are routed: repair slew to 304 ps, 5% under.
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  free_scan_enable
  set_propagated_clock [all_clocks]
  set_max_transition 304 [current_design]
}
read_constraints

set_wire_values
use_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

# sign-off's parasitics of the first round, one file a corner
set parasitics $::env(ECO_ROUND_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
report_eco_timing first_round
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# Margins: the specification's floors (setup 15 ps at SS, hold 5 ps at FF) plus what this reading is better
# than sign-off's, which is nothing: it read 0.4 ps worse (eco-round-1).
set round_setup_margin 15
set round_hold_margin 5

# the masters before the repair, to find what it changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Apply the clock trim that eco/clock_trim.tcl chose in flat timing of the first round's layout. The trim
# buffers and taps stay held by dont_touch, so that the repairs below leave them as trimmed.
set trim [open $::env(ECO_CLOCK_TRIM)]
foreach line [split [read $trim] \n] {
  if {[llength $line] != 3} continue
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
    error "eco: clock trim names $name of $old_master, which the layout does not hold"
  }
  set master [[ord::get_db] findMaster $new_master]
  if {$master eq "NULL"} {
    error "eco: no master $new_master for the clock trim"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  puts "eco: clock trim $name $old_master to $new_master"
}
close $trim

remove_fillers
global_route -start_incremental

# Slew first, then setup with sizing and buffering but no cell moves, so that every net but the repair's own
# keeps its wires. Sizing alone left one endpoint, u_slice_6/load_record[11], at 14.6 ps on the top of
# commit bef2cce, under the floor: it found no size that gained more than it cost.
repair_design
repair_timing -setup -setup_margin $round_setup_margin -hold_margin $round_hold_margin -skip_cell_moves
repair_timing -hold -hold_margin $round_hold_margin -hold_missed_only
report_eco_timing repaired

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: second round changed [llength $changed] cells"
legalize_changed $block $changed
unroute_changed $changed

read_constraints
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
puts "eco: [regexp -all {violation type} [read $report]] router markers after fill"
close $report

set left [banned_instances $block]
if {[llength $left]} {
  error "eco: [llength $left] banned instances left, such as [[lindex $left 0] getName]"
}
puts "eco: 0 banned instances left"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# The flow's own extraction of the result, as the first round writes it, and the timing on it. The timing
# on it reads better than sign-off's, as in the first round; sign-off's run on this layout is the measure.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_design_area
report_eco_timing after
