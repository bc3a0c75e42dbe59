# Unit abstract and timing view

source flow/top/settings.tcl

# Write one corner a session. With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# routed top, with the slices' views of the same corner
read_kit_timing $corner
read_db $build_dir/final.odb

# Read the functional constraints without port drivers, which the view would add into every arc. The port
# budgets count from the routed tree.
set block_views 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# Extract the top's own wires, keep them as this corner's parasitics and time with them.
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
puts "views: parasitics for $corner written"
puts [format "views: insertion delay at %s %.1f ps, mean over the registers" $corner [mean_clock_arrival clk]]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: timing view for $corner written"

if {$corner ne "SS"} {
  exit
}

# Block every layer that the unit uses over its whole die.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: abstract written"
