# Top layout picture

source [file join [file dirname [info script]] settings.tcl]

read_kit_views
read_def $::env(PICTURE_DEF)

# draw the cells, pins and signal layers, without the M8 and M9 mesh
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Hide the fill and the supply nets of a routed design, so that its signal wires show.
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# mark the router's overflowing gcells
if {[info exists ::env(PICTURE_CONGESTION)]} {
  gui::set_display_controls "Layers/*" visible false
  if {[file size $::env(PICTURE_CONGESTION)] > 0} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_CONGESTION)]
    set count [$category getMarkerCount]
    gui::select_marker_category $category
  } else {
    set count 0
  }
  puts "picture: $count overflowing gcells"
}

# Show the spare cells alone over the slices, coloured by kind: gates green, inverters and buffers red, flops
# cyan and clock gates magenta. The finer resolution keeps a spare more than a pixel tall.
set resolution 0.25
if {[info exists ::env(PICTURE_SPARES)]} {
  foreach group {Layers Nets Instances/StdCells Instances/Physical} {
    gui::set_display_controls "$group/*" visible false
  }
  set groups {inv 4 buf 4 dff 2 dffr 2 icg 3}
  set drawn {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[a-z]+_\d+$} [$inst getName] -> kind]} {
      set group [expr {[dict exists $groups $kind] ? [dict get $groups $kind] : 0}]
      gui::highlight_inst [$inst getName] $group
      dict incr drawn $kind
    }
  }
  puts "picture: spares $drawn"
  set resolution 0.1
}

# Show the region of a metal-only fix: the spares that its record lists in cyan (the flop) and green (the
# gates), the nets that it changed in yellow and the clock leaf in magenta, over the dimmed layout.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_FIX)]} {
  set block [ord::get_db_block]
  set record [open $::env(PICTURE_FIX)]
  set spares {}
  set nets {}
  while {[gets $record line] >= 0} {
    if {[string match #* $line] || [string match instance* $line]} {
      continue
    }
    lassign [split $line "\t"] instance master pin before after
    if {[string match spare_* $instance]} {
      dict set spares $instance 1
    }
    dict set nets $after 1
  }
  close $record
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach name [dict keys $spares] {
    set inst [$block findInst $name]
    gui::highlight_inst $name [expr {[string match spare_dff_* $name] ? 2 : 0}]
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
    set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
    set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
    set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      gui::highlight_net $name 3
    } else {
      gui::highlight_net $name 1
    }
  }
  set area [list [expr {$x_min - 8}] [expr {$y_min - 8}] [expr {$x_max + 8}] [expr {$y_max + 8}]]
  set resolution 0.04
  puts "picture: fix with [dict size $spares] spares and [dict size $nets] nets"
}

# An area must be given, because an offscreen window has no size of its own.
save_image -area $area -resolution $resolution $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
