# Hand-off parasitics

source flow/$::env(HANDOFF_LEVEL)/settings.tcl
set_thread_count $thread_count

# read the routed database
read_kit_timing SS
read_db $build_dir/final.odb

# extract with the kit's rules, which serve every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: parasitics of $design written to $::env(HANDOFF_SPEF)"
