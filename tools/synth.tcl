# Synthesis for both levels

# top module, output folder and an optional black box
lassign $argv top out_dir blackbox
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# standard cells at the slow corner, in the flavours that SYNTH_VT names
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    puts "synth: reading $lib"
    read_liberty $lib
  }
}

# Read the SRAM views last, because the first library sets the time unit and theirs is ns.
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

# Bar the platform's weak cells and the scan and gate cells that layout inserts. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL, stored true, so that the RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [lsort [glob rtl/*.sv]]
set package [lsearch -inline -all $sources */rtu_pkg.sv]
set sources [concat $package [lsearch -inline -all -not $sources */rtu_pkg.sv]]
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design $top

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# synthesis
file mkdir $out_dir/$top.stages
synthesize -stages $out_dir/$top.stages
report_results
report_cell_usage -flat
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
