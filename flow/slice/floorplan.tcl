# Slice floorplan

source flow/slice/settings.tcl
set_thread_count $thread_count

# netlist and constraints
read_kit_views
read_kit_timing SS
read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/$design.func.sdc

# outline
# Release 1.2 sizes the core from release 1.1's synthesized netlist, whose cells and SRAMs take 10,572 um2 by their
# LEF outlines, as the floorplan check counts them. At 56% that is a core of 18,878 um2. 509 rows of 0.27 um and
# 2,545 sites of 0.054 um give 137.43 um each way (55.97%). This width leaves the top's M7 straps an offset
# 0.18 um clear of every slice edge, where 2,535 to 2,537 sites would leave none. The macro columns end at
# y 127.78 um, which leaves 32 rows above their halo.
set core_rows 509
set core_sites 2545
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Leave one row of margin below and above the core, so that the supply rails on the outer row edges stay inside
# the die. The die is 137.43 x 137.97 um.
set core_bottom $row_height
set die_height [expr {$core_height + 2 * $core_bottom}]
initialize_floorplan -site $site -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_bottom $core_width [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: core $core_width x $core_height um, die $core_width x $die_height um"

# Find the SRAM banks by master, in bank order.
proc sram_banks {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 4} {
    error "floorplan: expected four $master banks, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set ray_banks [sram_banks fakeram7_128x64]
set list_banks [sram_banks fakeram_256x64]

# Stack each column from the south edge of the core: two list banks, then two ray banks. The column starts on the
# first M4 track pitch (0.048 um) inside the core, and every bank height is a multiple of it, so the pins of every
# bank land on M4 tracks.
set ray_height 21.6
set list_height 42.0
set sram_width 16.72
set m4_pitch 0.048
set column_base [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]

# Leave two M4 pitches between stacked banks. Abutted, the lowest read-data pin of a bank sits 0.048 um from the
# M4 obstruction of the bank below, against the 0.072 um that the spacing table asks beside wide metal.
set bank_gap [expr {2 * $m4_pitch}]
set column_y [lmap offset [list 0 [expr {$list_height + $bank_gap}] \
  [expr {2 * $list_height + $ray_height + 3 * $bank_gap}] [expr {2 * $list_height + 2 * $bank_gap}]] {
  expr {$column_base + $offset}
}]
set east_x [expr {floor(($core_width - $sram_width) / $site_width) * $site_width}]

# Mirror the west column so that its pins face east, into the logic.
foreach {x orientation ray_pair list_pair} [list 0 MY $west_ray_banks $west_list_banks $east_x R0 $east_ray_banks $east_list_banks] {
  set column [concat [lmap bank $list_pair {lindex $list_banks $bank}] [lmap bank $ray_pair {lindex $ray_banks $bank}]]
  foreach name $column y $column_y {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "floorplan: %-40s %s at (%.3f, %.3f)" $name $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Put the clock at the middle of the north edge.
set north_y $die_height
set clock_x [expr {$core_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$north_y - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

# Spread the other pins evenly along the north edge in interface order, alternating the two pin layers.
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
}
if {[llength $ordered] != [llength [all_inputs]] + [llength [all_outputs]] - 1} {
  error "floorplan: the pin groups hold [llength $ordered] ports, the design [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

set pin_margin 2.0
set pin_step [expr {($core_width - 2 * $pin_margin) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  set x [expr {$pin_margin + $index * $pin_step}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$north_y - $pin_depth / 2}]] -pin_size [list $width $pin_depth] -force_to_die_boundary
  incr index
}
puts "floorplan: [expr {$index + 1}] pins on the north edge, [format %.3f $pin_step] um apart"

# Cut the rows around the macros and place the taps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# utilization
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells and taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
