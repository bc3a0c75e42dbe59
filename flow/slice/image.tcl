# Layout picture

source flow/slice/settings.tcl
read_kit_views
read_def $::env(IMAGE_DEF)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# Show the spare cells alone over the macros, coloured by kind: gates green, inverters and buffers red, flops
# cyan and clock gates magenta. Highlights need the GUI, whose offscreen window has no size, so the area is given.
if {[info exists ::env(IMAGE_SPARES)]} {
  foreach group {Layers Nets Tracks Instances/StdCells Instances/Physical} {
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
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $resolution $::env(IMAGE_PNG)
  return
}

# Hide the supply nets and tracks, so that the cells show.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_PNG)
