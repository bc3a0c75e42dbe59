# Top clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

read_db $build_dir/spares.odb
leave_crosstalk_uncured
read_kit_corners
read_sdc $sdc_file
free_scan_enable

# wire estimates and limits
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# find the spine, the central channel and the slices' clock pins
set slices [slice_instances]
set spine_y [expr {([ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]] \
  + [ord::dbu_to_microns [[[lindex $slices 1] getBBox] yMin]]) / 2}]
set channel_x [expr {([ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMax]] \
  + [ord::dbu_to_microns [[[lindex $slices 4] getBBox] xMin]]) / 2}]
proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slice_pins {}
foreach inst $slices {
  lappend slice_pins [$inst findITerm clk]
}
puts [format "cts: spine middle at y %.2f um, central channel at x %.2f um" $spine_y $channel_x]

# Add a trunk buffer at a place, driven by the given net, and return the net that it drives.
proc add_trunk_buffer {name x y input} {
  global block db trunk_buffer
  set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Run a straight trunk to a point, with repeaters at most trunk_step apart and a buffer at the end, and
# return the net at its end.
proc run_trunk {name input from to} {
  global trunk_step
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set net [add_trunk_buffer ${name}_$stage [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $net]
  }
  return $net
}

# Move pins from their clock net to another one.
proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# clk: root at the port, then down the central channel to the middle of the spine, where the branches to
# the slices and to the top's registers split
set clock_net [[$block findBTerm clk] getNet]
set port_xy [centre [[$block findBTerm clk] getBBox]]
set root_xy [list [lindex $port_xy 0] [expr {[lindex $port_xy 1] - $trunk_port_offset}]]
set root_net [add_trunk_buffer clk_root {*}$root_xy $clock_net]
set split_net [run_trunk clk_channel $root_net $root_xy [list $channel_x $spine_y]]

# Slice branch: an H along the spine. Each half runs to the middle of its two columns, then to each
# column's clock pins, which face each other across the spine. Every pin is the same distance from the
# split.
set columns {}
foreach {south north} $slice_pins {
  lappend columns [list [lindex [centre [$south getBBox]] 0] $south $north]
}
set half [expr {[llength $columns] / 2}]
set column_nets {}
foreach side {west east} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
  set side_x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
  set side_net [run_trunk clk_$side $split_net [list $channel_x $spine_y] [list $side_x $spine_y]]
  foreach column $part {
    lassign $column column_x south north
    set number [lsearch $columns $column]
    set column_net [run_trunk clk_column$number $side_net [list $side_x $spine_y] [list $column_x $spine_y]]
    move_pins [list $south $north] $column_net
    lappend column_nets [list $column_x $column_net]
  }
}

# Register branches: the top's own registers and clock gates hang on the H at the column nearest to them,
# beside that column's slices, so that both share the trunk and the H and differ only below the column.

# index of the place, out of a list of x and net, nearest to a point
proc nearest {places x} {
  set distances [lmap place $places {expr {abs([lindex $place 0] - $x)}}]
  lsearch -exact $distances [tcl::mathfunc::min {*}$distances]
}

# taps by column
set register_pins {}
set gate_counts {}
set gated_nets {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$inst isBlock] || [$inst getName] eq "clk_root"} {
    continue
  }
  set column [nearest $column_nets [ord::dbu_to_microns [[$inst getBBox] xCenter]]]
  dict lappend register_pins $column $iterm
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr gate_counts $column
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_nets {}
foreach number [lsort -integer [dict keys $register_pins]] {
  lassign [lindex $column_nets $number] column_x column_net
  set tap [add_trunk_buffer clk_register_tap_$number $column_x $spine_y $column_net]
  set pins [dict get $register_pins $number]
  move_pins $pins $tap
  lappend tap_nets [$tap getName]
  set gates [expr {[dict exists $gate_counts $number] ? [dict get $gate_counts $number] : 0}]
  puts "cts: [expr {[llength $pins] - $gates}] registers and $gates clock gates on [$tap getName] at x\
    [format %.1f $column_x] um"
}

# reg_clk: root at the south port, then its own tree in the register front end
set register_clock_net [[$block findBTerm reg_clk] getNet]
set register_port_xy [centre [[$block findBTerm reg_clk] getBBox]]
set register_clock_pins {}
foreach pin [$register_clock_net getITerms] {
  lappend register_clock_pins $pin
}
set register_clock_tap [add_trunk_buffer reg_clk_root [lindex $register_port_xy 0] \
  [expr {[lindex $register_port_xy 1] + $trunk_port_offset}] $register_clock_net]
move_pins $register_clock_pins $register_clock_tap

# Take the root into the register front end's fence, whose rows the placer keeps every other cell out of.
# Left outside, the root was legalized to the fence's north end, 140 um from its port, and the unit's timing
# view then took that port wire as a lumped load on the port's driver.
[$block findGroup register_port] addInst [$block findInst reg_clk_root]

# Move the register port's buffers to their pins, at the fence's south end. The placer takes them up the channel
# to the front end's logic, up to 115 um from their pins, and the unit's timing view then counts each port wire
# as a lumped load on the driver outside (4 ps off flat timing at csr_req).
set fence_box [[lindex [[[$block findGroup register_port] getRegion] getBoundaries] 0] getBox]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMin] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([[$bterm getBBox] xCenter] - $width / 2, [$fence_box xMin]), [$fence_box xMax] - $width)}]
  $inst setLocation $x [$fence_box yMin]
  incr moved
}
puts "cts: $moved register port buffers moved to their pins"

# legalize the trunks
detailed_placement
set trunk_cells [lmap inst [$block getInsts] {
  if {![string match clk_* [$inst getName]] && [$inst getName] ne "reg_clk_root"} continue
  set inst
}]
puts "cts: [llength $trunk_cells] trunk buffers placed"

# Build the trees behind the clock gates first, then those on the taps. The second build keeps the first and
# counts the delay behind each gate, 65 to 170 ps at SS, so it hangs the gates with deep trees higher than the
# registers. Built in one pass, the registers behind the gates spread over 117 ps.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_tree_cells -max_skew $clock_max_skew
report_cts
clock_tree_synthesis -clk_nets [list {*}$tap_nets [$register_clock_tap getName]] \
  -buf_list $clock_tree_cells -max_skew $clock_max_skew
report_cts

# The register front end is fenced, and the tree builder leaves the reg_clk buffers outside the fence, up to
# 140 um from the registers that they drive. Take the tree into the fence's group and put each buffer in the
# middle of its loads, the leaves first, before legalizing.
set fence [$block findGroup register_port]
set levels {}
set nets [list $register_clock_tap]
while {[llength $nets] > 0} {
  set level {}
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $level] > 0} {
    lappend levels $level
  }
  set nets $next
}
foreach level [lreverse $levels] {
  foreach inst $level {
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    $fence addInst $inst
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $loads - [$master getWidth] / 2}] [expr {$y / $loads - [$master getHeight] / 2}]
  }
}
detailed_placement
puts "cts: [llength [concat {*}$levels]] reg_clk buffers moved into the register front end's fence"

# Re-read the constraints with the tree built, so that the port budgets count from the mean register clock
# arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance the branches on placement estimates
balance_clock_branches cts 0

# Order the chains by clock arrival, so that shift links launch late and capture early.
source flow/scan_reorder.tcl
reorder_scan_chains $build_dir/stitch_order.tsv $build_dir/scan_order.tsv
estimate_parasitics -placement

# Keep the trunks as built. Repair would otherwise size and rebuffer cells that were put in by hand.
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# tree reports
foreach scene {slow fast} {
  branch_arrivals [clock_branches] $scene 1
  branch_arrivals [dict create reg_clk [clock_sinks $register_clock_tap]] $scene 1
  puts [format "cts: %s insertion delay clk %.1f ps, reg_clk %.1f ps, mean over the registers" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival reg_clk $scene]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners, then anneal the placement once more. Without that the hold buffers crowd the rows
# of ray_convert's division stages, and global routing overflowed there.
repair_timing -setup -setup_margin $setup_margin
repair_hold_to_margin $hold_margin
buffer_bare_ports cts
detailed_placement
improve_placement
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
report_buffer_counts cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
