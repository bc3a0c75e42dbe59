# Hand-off parasitics

source flow/$::env(HANDOFF_LEVEL)/settings.tcl
set_thread_count $thread_count

# Read the routed database with one corner's Liberty, one corner a session.
set corner $::env(HANDOFF_CORNER)
read_kit_timing $corner
read_db $build_dir/final.odb

# extract with the kit's rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: parasitics of $design at $corner written to $::env(HANDOFF_SPEF)"
