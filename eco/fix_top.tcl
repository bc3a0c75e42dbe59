# T-max error bit in metal only

source flow/top/settings.tcl
set start_dir $::env(FIX_START)
set bad_patch [expr {[info exists ::env(FIX_BAD)] ? $::env(FIX_BAD) : ""}]

set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts [format "fix: %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# updated kit, the copy of the routed ECO database and its constraints
read_kit_corners
read_db $build_dir/start.odb
leave_crosstalk_uncured
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
set_wire_values
set_propagated_clock [all_clocks]
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

read_spef -corner slow $start_dir/final.spef
read_spef -corner fast $start_dir/final.spef
foreach scene {slow fast} {
  puts [format "fix: start %s setup WNS %.1f ps, hold WNS %.1f ps" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
step_done "reading and timing the start"

# Record every cell's master, place and orientation, so that the end can show that none changed.
proc cell_record {block} {
  set record {}
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set cells_before [cell_record $block]

# Find a register by its RTL name, which synthesis extends with a suffix after '$'. The database keeps
# the brackets of bus bits escaped.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "fix: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "fix: [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "fix: [$inst getName] is a $master, not a $pattern"
  }
}

# the output net of the one inverter on a net
proc inverted {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "fix: [$net getName] has [llength $found] inverters"
  }
  return [pin_net [lindex $found 0] Y]
}

# Registers whose outputs reach a net through at most depth gates.
proc cone_registers {net depth} {
  set inst [driver $net]
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
    return [list $name]
  }
  if {$depth == 0} {
    return {}
  }
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $names]
}

proc expect_cone {net depth names} {
  set found [cone_registers $net $depth]
  if {$found ne [lsort $names]} {
    error "fix: [$net getName] is fed by {$found}, not by {[lsort $names]}"
  }
}

# existing registers of the register file
set prefix u_csr_registers
set error_bits [list [register "$prefix.error_status\[0\]"] [register "$prefix.error_status\[1\]"]]
set count_outputs {}
foreach bit {0 1 2 3} {
  lappend count_outputs [pin_net [register "$prefix.tmax_drop_count\[$bit\]"] QN]
}

# The sticky bits' next states are D = !(AO331(A1 A2 A3, B1 B2 B3, C)), with B2 the write decode of
# ERROR_STATUS, B3 the write data bit and C the core reset.
set error_gates {}
foreach flop $error_bits {
  set inverter [driver [pin_net $flop D]]
  expect_master $inverter INV*
  set gate [driver [pin_net $inverter A]]
  expect_master $gate AO331*
  lappend error_gates $gate
}
set write_error [pin_net [lindex $error_gates 1] B2]
set core_reset [pin_net [lindex $error_gates 1] C]
if {[pin_net [lindex $error_gates 0] B2] ne $write_error || [pin_net [lindex $error_gates 0] C] ne $core_reset} {
  error "fix: the two sticky bits do not share their write decode and reset"
}
set address_bits {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  lappend address_bits "$prefix.access_addr\[$bit\]"
}
expect_cone $write_error 7 [concat $address_bits [list $prefix.access $prefix.access_write]]
if {[pin_net [lindex $error_gates 1] B3] ne [inverted [pin_net [register "$prefix.access_wdata\[1\]"] QN]]} {
  error "fix: B3 of the sticky bit 1 is not the write data bit 1"
}
set write_data [inverted [pin_net [register "$prefix.access_wdata\[2\]"] QN]]

# The write decode is AND2(index 4, INV(OR3(INV(global space), ...))): take index 4 and the global space.
set decode [driver $write_error]
expect_master $decode AND2*
set index_four [pin_net $decode A]
expect_cone $index_four 5 [lrange $address_bits 2 4]
set qualified_or [driver [pin_net [driver [pin_net $decode B]] A]]
expect_master $qualified_or OR3*
set global_space [pin_net [driver [pin_net $qualified_or A]] A]
expect_cone $global_space 4 [concat [lrange $address_bits 0 1] [lrange $address_bits 5 end]]

# Read bit 2 is built as a product of terms !(select & value). The term gate of DROPPED_RESPONSES[2] is
# joined by the new term of ERROR_STATUS[2] at its output.
set read_gate {}
foreach iterm [[pin_net [register "$prefix.dropped_responses\[2\]"] QN] getITerms] {
  if {[$iterm isInputSignal] && [string match OA* [[[$iterm getInst] getMaster] getName]]} {
    lappend read_gate [$iterm getInst]
  }
}
if {[llength $read_gate] != 1} {
  error "fix: [llength $read_gate] read term gates on DROPPED_RESPONSES\[2\]"
}
set read_terms [pin_net $read_gate Y]
set read_loads {}
foreach iterm [$read_terms getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_loads $iterm
  }
}
if {[llength $read_loads] != 1} {
  error "fix: the read terms of bit 2 have [llength $read_loads] loads"
}
if {[lsearch -exact [cone_registers [pin_net [register "$prefix.read_data\[2\]"] D] 10] $prefix.dropped_responses\[2\]] < 0} {
  error "fix: the read terms do not reach READ_DATA\[2\]"
}
puts "fix: write decode [$write_error getName], data bit [$write_data getName], core reset [$core_reset getName]"
puts "fix: index 4 [$index_four getName], global space [$global_space getName], read terms [$read_terms getName]"

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Take the nearest free spare of a kind in the spine or the central channel, which are on clk. The front
# end's spares stay with the register clock's logic.
set taken {}
proc take_spare {kind place} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${kind}_(spine|channel)_\[0-9\]+$" $name] || [dict exists $::taken $name]} {
      continue
    }
    set entry [list [distance [inst_centre $inst] $place] $name $inst]
    if {$best eq "" || [lindex $entry 0] < [lindex $best 0] ||
        ([lindex $entry 0] == [lindex $best 0] && [string compare [lindex $entry 1] [lindex $best 1]] < 0)} {
      set best $entry
    }
  }
  if {$best eq ""} {
    error "fix: no free spare $kind"
  }
  set inst [lindex $best 2]
  dict set ::taken [$inst getName] 1
  $inst setDoNotTouch 0
  puts [format "fix: took %s (%s) %.2f um from its inputs" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $best 0] / double($::dbu)}]]
  return $inst
}

# Move a pin to another net, mark both nets as touched and write the change to the record.
set touched_nets {}
set changes {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set ::touched_nets $old 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set ::touched_nets $net 1
  lappend ::changes [list [$inst getName] [[$inst getMaster] getName] $pin $old_name [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "fix: cannot create net $name"
  }
  return $net
}

# Make the changes inside an incremental global route.
global_route -start_incremental

# Take the flop first, nearest the sticky bits, clocked from the leaf nearest to it.
set flop [take_spare dff [mean_place $error_bits]]
set clock_net {}
foreach candidate $error_bits {
  set net [pin_net $candidate CLK]
  set reach [distance [inst_centre $flop] [mean_place [lmap iterm [$net getITerms] {$iterm getInst}]]]
  if {$clock_net eq "" || $reach < [lindex $clock_net 0]} {
    set clock_net [list $reach $net]
  }
}
set clock_net [lindex $clock_net 1]
set error_tmax_n [new_net error_tmax_n]
move_pin $flop CLK $clock_net
move_pin $flop QN $error_tmax_n

# Event: any update dropped in the registered count, on the edge on which DROPPED_TMAX counts it.
set count_flops [lmap bit {0 1 2 3} {register "$prefix.tmax_drop_count\[$bit\]"}]
set low_gate [take_spare nand2 [mean_place [lrange $count_flops 0 1]]]
set low_any [new_net error_tmax_count_low]
move_pin $low_gate A [lindex $count_outputs 0]
move_pin $low_gate B [lindex $count_outputs 1]
move_pin $low_gate Y $low_any
set high_gate [take_spare nand2 [mean_place [lrange $count_flops 2 3]]]
set high_any [new_net error_tmax_count_high]
move_pin $high_gate A [lindex $count_outputs 2]
move_pin $high_gate B [lindex $count_outputs 3]
move_pin $high_gate Y $high_any
set event_gate [take_spare or2 [mean_place [list $low_gate $high_gate]]]
set event [new_net error_tmax_event]
move_pin $event_gate A $low_any
move_pin $event_gate B $high_any
move_pin $event_gate Y $event

# Keep: the bit stays set unless a write of ERROR_STATUS carries 1 in bit 2.
set keep_gate [take_spare aoi21 [mean_place [list [driver $write_error] [driver $write_data] $flop]]]
set keep [new_net error_tmax_keep]
move_pin $keep_gate A1 $write_error
move_pin $keep_gate A2 $write_data
move_pin $keep_gate B $error_tmax_n
move_pin $keep_gate Y $keep

# Next state: !reset & (event | keep), so that an event on the edge of a clear leaves the bit set.
set hold_gate [take_spare nor2 [mean_place [list $event_gate $keep_gate]]]
set neither [new_net error_tmax_neither]
move_pin $hold_gate A $event
move_pin $hold_gate B $keep
move_pin $hold_gate Y $neither
set next_gate [take_spare nor2 [mean_place [list $hold_gate [driver $core_reset] $flop]]]
set next_state [new_net error_tmax_next]
move_pin $next_gate A $neither
move_pin $next_gate B $core_reset
move_pin $next_gate Y $next_state
move_pin $flop D $next_state

# Read: the term !(index 4 & global space & bit) joins the product of bit 2's read terms.
set select_gate [take_spare nand2 [mean_place [list [driver $index_four] [driver $global_space]]]]
set not_selected [new_net error_tmax_not_selected]
move_pin $select_gate A $index_four
move_pin $select_gate B $global_space
move_pin $select_gate Y $not_selected
set term_gate [take_spare or2 [mean_place [list $select_gate $flop]]]
set term [new_net error_tmax_read_term]
move_pin $term_gate A $not_selected
move_pin $term_gate B $error_tmax_n
move_pin $term_gate Y $term
set read_load [lindex $read_loads 0]
set product_gate [take_spare and2 [mean_place [list $read_gate [$read_load getInst]]]]
set product [new_net error_tmax_read_terms]
move_pin $product_gate A $read_terms
move_pin $product_gate B $term
move_pin $product_gate Y $product
move_pin [$read_load getInst] [[$read_load getMTerm] getName] $product

# Scan: put the flop between two neighbours of a chain on its own clock leaf, where the least wire is added,
# with its enable from the second neighbour's. Neighbours behind the counters' clock gates are passed by,
# because their later clock leaves the new link short of hold at FF.
set order_file [open $start_dir/scan_order.tsv]
set order_header [gets $order_file]
set order {}
while {[gets $order_file line] >= 0} {
  lappend order [split $line "\t"]
}
close $order_file
set chain_file [open $start_dir/scan_chains.tsv]
set chain_header [gets $chain_file]
set chains {}
while {[gets $chain_file line] >= 0} {
  set fields [split $line "\t"]
  dict set chains [lindex $fields 0] $fields
}
close $chain_file

set link {}
for {set index 1} {$index < [llength $order]} {incr index} {
  lassign [lindex $order [expr {$index - 1}]] chain_before position_before name_before
  lassign [lindex $order $index] chain position name
  if {$chain ne $chain_before || [lindex [dict get $chains $chain] 7] ne "clk" ||
      [lindex [dict get $chains $chain] 1] >= 350} {
    continue
  }
  set before [[ord::get_db_block] findInst $name_before]
  set after [[ord::get_db_block] findInst $name]
  if {[pin_net $before CLK] ne $clock_net || [pin_net $after CLK] ne $clock_net} {
    continue
  }
  set cost [expr {[distance [inst_centre $before] [inst_centre $flop]] + [distance [inst_centre $flop] \
    [inst_centre $after]] - [distance [inst_centre $before] [inst_centre $after]]}]
  if {$link eq "" || $cost < [lindex $link 0]} {
    set link [list $cost $index $after]
  }
}
if {$link eq ""} {
  error "fix: no chain link between two flops of [$clock_net getName]"
}
lassign $link link_cost link_index link_after
move_pin $flop SI [pin_net $link_after SI]
move_pin $flop SE [pin_net $link_after SE]
move_pin $link_after SI $error_tmax_n
lassign [lindex $order $link_index] link_chain link_position
puts [format "fix: scan chain %s gains the flop ahead of %s, %.2f um of extra wire" $link_chain \
  [$link_after getName] [expr {$link_cost / double($dbu)}]]

# a bad patch, to show that the guard below stops it
switch $bad_patch {
  "" {}
  resize {
    set resized [$block findInst [lindex [dict keys $taken] 1]]
    $resized swapMaster [[ord::get_db] findMaster NAND2x1p5_ASAP7_75t_R]
  }
  move {
    set moved [$block findInst [lindex [dict keys $taken] 1]]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 54}] $y
  }
  add {
    odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] error_tmax_extra
  }
  default {
    error "fix: unknown bad patch $bad_patch"
  }
}
step_done "reconnecting"

# Drop the wires of every touched net, so that only they are routed anew.
set cleared 0
set length_before {}
foreach net [dict keys $touched_nets] {
  set wire [$net getWire]
  dict set length_before $net [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "fix: [dict size $touched_nets] nets touched, $cleared of them unrouted"

# Stop if any cell, fill included, changed master, place or orientation, or came or went.
proc check_cells {block before} {
  set after [cell_record $block]
  set changed 0
  dict for {name record} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $record} {
      puts "fix: cell $name changed"
      incr changed
    }
  }
  if {$changed || [dict size $after] != [dict size $before]} {
    error "fix: the base layers changed: $changed cells changed or removed, [dict size $after] cells against [dict size $before]"
  }
  puts "fix: [dict size $after] cells, every one with its master, place and orientation"
}
check_cells $block $cells_before

global_route -end_incremental
step_done "incremental global route"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt
step_done "detailed route"

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "fix: $markers router markers"
check_cells $block $cells_before
step_done "checking"

# Report the wire that each touched net gained, the clock leaf's against the 10 um of the spare rule.
dict for {net before} $length_before {
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "fix: net %s %.2f um of wire, %+.2f um" [$net getName] [expr {$after / double($dbu)}] \
    [expr {($after - $before) / double($dbu)}]]
}

# record of the patch
set record [open $build_dir/fix_top.tsv w]
puts $record "# Metal-only fix of the top, written by eco/fix_top.tcl: every pin that the fix moved"
puts $record "instance\tmaster\tpin\tnet_before\tnet_after"
foreach change $changes {
  puts $record [join $change "\t"]
}
close $record

# scan records with the flop in its chain
set record [open $build_dir/scan_order.tsv w]
puts $record $order_header
set shift 0
foreach entry $order {
  lassign $entry chain position name
  if {$chain eq $link_chain && $position == $link_position} {
    puts $record [join [list $chain $position [$flop getName]] "\t"]
    set shift 1
  }
  if {$chain eq $link_chain} {
    set position [expr {$position + $shift}]
  }
  puts $record [join [list $chain $position $name] "\t"]
}
close $record
set record [open $build_dir/scan_chains.tsv w]
puts $record $chain_header
dict for {chain fields} $chains {
  if {$chain eq $link_chain} {
    lset fields 1 [expr {[lindex $fields 1] + 1}]
    lset fields 2 [expr {1 - [lindex $fields 2]}]
  }
  puts $record [join $fields "\t"]
}
close $record

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
step_done "writing"

# Time the new register's paths on the router's extraction. Its figures for the whole design differ from
# sign-off's extraction of the start, so sign-off judges the rest.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach pin [list [$flop getName]/D [$flop getName]/SI [$link_after getName]/SI [[$read_load getInst] getName]/[[$read_load getMTerm] getName] \
    [[lindex $count_flops 0] getName]/QN] {
  set pin_object [get_pins $pin]
  puts [format "fix: %s setup slack %.1f ps, hold slack %.1f ps, worst of SS and FF" $pin \
    [get_property $pin_object slack_max] [get_property $pin_object slack_min]]
}
step_done "extraction and timing"
