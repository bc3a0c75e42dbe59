# Slice power grid

source flow/slice/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the whole core, the macro columns included, and
# the M6 straps are the block's supply pins, where the top lands its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
puts "pdn: grid built and checked"

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
