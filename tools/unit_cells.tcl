# Synthesis of one unit

# unit module, instance name, output folder and the instance's parameters as NAME=VALUE
lassign $argv unit instance out_dir
set parameters [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries and cell bars as in the level's synthesis
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the unit alone, with its instance's parameters
set sources [lsort [glob rtl/*.sv]]
set package [lsearch -inline -all $sources */rtu_pkg.sv]
set sources [concat $package [lsearch -inline -all -not $sources */rtu_pkg.sv]]
set options [list -top $unit]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
link_design $unit
read_sdc constraints/units.sdc

# synthesis
synthesize
report_results
report_cell_usage -flat
file mkdir $out_dir
write_netlist $out_dir/$instance.v
write_register_record $out_dir/$instance.registers.tsv
