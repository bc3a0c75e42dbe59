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

# An area must be given, because an offscreen window has no size of its own.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution $resolution $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
