# Top repair on sign-off's parasitics

source [file join [file dirname [info script]] settings.tcl]
source flow/power_recovery.tcl
source tools/round_steps.tcl

read_db $build_dir/recovered/final.odb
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

# Sign-off's parasitics leave no reading error to allow for, but the nets that this round routes again are
# estimated until they are routed: repair slew to 304 ps, 5% under sign-off's limit of 320 ps.
set_max_transition 304 [current_design]

# sign-off's parasitics of the recovered layout, one file a corner
set parasitics $build_dir/recovered/signoff/parasitics
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

# Report setup and hold of each corner with the slew and load misses.
proc report_round {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach scene {slow fast} {
    puts [format "round: %s, %s setup %.1f ps, TNS %.1f ps, hold %.3f ps" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
  puts "round: $stage, [regexp -all -line {\(VIOLATED\)} $text] slew and capacitance misses"
}

# timing of the recovered layout on sign-off's parasitics
report_round before
report_power_line round before slow
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# Margins: setup to the floor plus the round's margin. Hold keeps the flow's margin, or the worst hold of the
# recovered layout where that is lower, so the round never takes hold below where recovery left it.
set setup_target [expr {$recovery_slack + $round_setup_margin}]
set hold_before [sta::worst_slack -min]
set hold_target [expr {min($hold_margin, $hold_before)}]
puts [format "round: setup target %.1f ps, hold target %.3f ps" $setup_target $hold_target]

# Note each cell's master and nets without the fill, to find what the repair changed.
remove_fillers
proc cell_record {inst} {
  set record [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend record [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $record
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_record $inst]
}

# Apply the clock trim chosen in flat timing of this layout. The trim buffers and taps stay held by
# dont_touch, so that the repairs below leave them as trimmed.
set trim [open $build_dir/clock_trim.tsv]
foreach line [split [read $trim] \n] {
  if {[llength $line] != 3} continue
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
    error "round: clock trim names $name of $old_master, which the layout does not hold"
  }
  set master [[ord::get_db] findMaster $new_master]
  if {$master eq "NULL"} {
    error "round: no master $new_master for the clock trim"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  puts "round: clock trim $name $old_master to $new_master"
}
close $trim
report_round trimmed

# repair slew, setup and hold
global_route -start_incremental
repair_design
repair_setup_in_place $setup_target $hold_target
repair_hold_to_margin $hold_target
report_round repaired

# Stop where the repair left setup under the floor or took hold below its target.
if {[sta::worst_slack -max] < $recovery_slack} {
  error [format "round: setup at %.1f ps on sign-off's parasitics, under the floor of %.1f ps" \
    [sta::worst_slack -max] $recovery_slack]
}
if {[sta::worst_slack -min] < $hold_target - 0.01} {
  error [format "round: hold fell to %.3f ps, under its target of %.3f ps" [sta::worst_slack -min] $hold_target]
}

# Find the new cells and those whose master or nets changed, and the nets of the cells that went.
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_record $inst]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  dict unset before $name
}
dict for {name record} $before {
  foreach {pin net_name} [lrange $record 1 end] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
puts "round: [llength $changed] cells new or changed, [dict size $before] removed, [dict size $nets] nets on them"

# Legalize the changed cells alone, with every other placed cell locked.
set free {}
foreach inst $changed {
  dict set free $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places [lmap inst $changed {$inst getLocation}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $changed place $places {
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}
puts "round: $moved of [llength $changed] changed cells moved by legalization"

# Route the changed nets again.
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/round_drc.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
puts "round: [regexp -all {violation type} [read $report]] router markers after fill"
close $report

# Stop where a port lost its own buffer, which sign-off asks for.
set bare [bare_ports]
puts "round: [llength $bare] signal ports without a buffer of their own"
if {[llength $bare]} {
  error "round: [llength $bare] ports lost their buffer, such as [[lindex $bare 0] getName]"
}

# Write the layout before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# The flow's own extraction of the result. Sign-off's run on this layout is the measure.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_design_area
report_round after
report_power_line round after slow
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
