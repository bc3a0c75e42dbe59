# Top power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Shift the M7 straps so that none straddles a slice edge, where pdngen would
# drop its vias to the slice's M6 supply pins.
set m7_pitch [dict get $m7_strap -pitch]
set m7_half [expr {[dict get $m7_strap -width] / 2}]
set edges {}
foreach inst [slice_instances] {
  set box [$inst getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step < 100} {incr step} {
  set offset [expr {$step * $m7_pitch / 200.0}]
  set clearance $m7_pitch
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_x - $offset + 10 * $m7_pitch, $m7_pitch / 2)}]
    set clearance [expr {min($clearance, $phase, $m7_pitch / 2 - $phase)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
if {$best_clearance - $m7_half <= 0} {
  error [format "pdn: no M7 strap offset clears every slice edge (best %.3f um); choose another slice width" \
    [expr {$best_clearance - $m7_half}]]
}
dict set m7_strap -offset [format %.3f $best_offset]
puts [format "pdn: M7 straps at offset %.3f um, %.3f um clear of every slice edge" $best_offset \
  [expr {$best_clearance - $m7_half}]]

# Cell rails reach M7 through M5 and M6 straps, which the slices cut off, so
# that they stay in the spine, the channels and the margins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land M7 on the slices' M6 supply pins. The cut pitches of this connection
# and of M8 to M9 keep the vias apart as the kit's via spacing rules need.
define_pdn_grid -name slices -macro -cells rtu_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Place bumps over every macro column, staggered between the two columns of a
# pair, so that each rail has a bump every 40 um along a column.
set die [$block getDieArea]
set die_low [expr {[$die yMin] / double($dbu)}]
set die_high [expr {[$die yMax] / double($dbu)}]
set bump_columns {}
foreach inst [slice_instances] {
  if {[lsearch [slice_instances] $inst] % 2 == 0} {
    set box [$inst getBBox]
    set low [expr {[$box xMin] / double($dbu)}]
    set high [expr {[$box xMax] / double($dbu)}]
    lappend bump_columns [expr {$low + $macro_column_width / 2}] [expr {$high - $macro_column_width / 2}]
  }
}

# collect the M9 straps by net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
}

# Put feed points on the straps under one bump, three along the strap.
proc add_bump {net_name bump_x bump_y} {
  global straps points bump_size bump_count
  set found 0
  foreach strap $straps($net_name) {
    lassign $strap x low high
    if {abs($x - $bump_x) <= $bump_size / 2} {
      foreach offset {-6.0 0.0 6.0} {
        set y [expr {$bump_y + $offset}]
        if {$y > $low && $y < $high} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    error [format "no %s strap under the bump at (%.3f %.3f)" $net_name $bump_x $bump_y]
  }
  incr bump_count
}

# bumps over the macro columns
set bump_count 0
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
foreach bump_x $bump_columns {
  set column [lsearch $bump_columns $bump_x]
  set index 0
  for {set bump_y [expr {$die_low + $bump_step}]} {$bump_y <= $die_high - $bump_step / 2} {set bump_y [expr {$bump_y + $bump_step}]} {
    add_bump [lindex {VDD VSS} [expr {($index + $column) % 2}]] $bump_x $bump_y
    incr index
  }
}
set column_bumps $bump_count

# The top's own logic fills the spine up to 60 um from the nearest column, so
# the column bumps alone leave it over its share of the drop. Add a row of
# bumps along the spine's middle, between the columns, at the columns' pitch.
set lower_edge $die_low
set upper_edge $die_high
foreach inst [slice_instances] {
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < ($die_low + $die_high) / 2} {
    set lower_edge [expr {max($lower_edge, [$box yMax] / double($dbu))}]
  } else {
    set upper_edge [expr {min($upper_edge, [$box yMin] / double($dbu))}]
  }
}
set spine_y [expr {($lower_edge + $upper_edge) / 2}]
set columns [lsort -real $bump_columns]
set index 0
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set count [expr {int(floor(($right - $left) / $bump_step))}]
  for {set step 1} {$step < $count} {incr step} {
    add_bump [lindex {VDD VSS} [expr {$index % 2}]] [expr {$left + $step * ($right - $left) / $count}] $spine_y
    incr index
  }
}
puts [format "pdn: %d spine bumps at y %.2f, between the columns" [expr {$bump_count - $column_bumps}] $spine_y]

# write the feed points for sign-off
set out [open $build_dir/bumps.toml w]
puts $out "# Bump feed points of the top's M9 mesh, generated by flow/top/pdn.tcl (make pdn-top); do not edit"
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \["
  puts $out "  [join $points($net_name) ",\n  "],"
  puts $out "\]"
}
close $out
puts [format "pdn: %d bumps in %d columns at x %s, %d VDD and %d VSS feed points" $bump_count \
  [llength $bump_columns] [lmap x $bump_columns {format %.2f $x}] [llength $points(VDD)] [llength $points(VSS)]]

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
