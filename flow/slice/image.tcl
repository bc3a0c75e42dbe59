# Layout picture

source flow/slice/settings.tcl
read_kit_views
read_def $::env(IMAGE_DEF)

# Hide the supply nets and tracks, so that the cells show.
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_PNG)
