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
  foreach {group pattern} {0 spare_nand2_* 0 spare_nor2_* 0 spare_and2_* 0 spare_or2_* 0 spare_ao22_*
                           0 spare_xor2_* 0 spare_aoi21_* 0 spare_oai21_* 4 spare_inv_* 4 spare_buf_*
                           2 spare_dff_* 2 spare_dffr_* 3 spare_icg_*} {
    puts "picture: [select -type Inst -name $pattern -highlight $group] $pattern"
  }
  gui::clear_selections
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
