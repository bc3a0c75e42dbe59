# Slice abstract and timing view

source flow/slice/settings.tcl
set_thread_count $thread_count

# Write one corner a session. With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
read_kit_timing $corner
read_db $build_dir/final.odb

# Read the functional constraints without port drivers, which the view would add into every arc. The port
# budgets count from the routed tree.
set block_views 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $wire_values
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts [format "views: insertion delay at %s %.1f ps, mean over the registers" $corner [mean_clock_arrival clk]]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: timing view for $corner written"

if {$corner ne "SS"} {
  exit
}

# Block every signal layer over the whole die, so that the top routes over the slice on M7 only.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: abstract written"
