# Flat timing across the slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set liberty_dir $::env(FLAT_LIBERTY)
set report_file $::env(FLAT_REPORT)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(FLAT_KIT_LIB)]} {
  set kit_dir $::env(FLAT_KIT_LIB)
}
set name "flat timing $mode $corner"

proc verdict {passed text} {
  global name
  puts "$name: [expr {$passed ? {PASS} : {FAIL}}], $text"
  exit [expr {$passed ? 0 : 1}]
}

# Spares that a metal-only patch took into use count as design cells.
source [file join [file dirname [info script]] spare_record.tcl]
if {[catch {spares_in_use} used]} {
  verdict 0 $used
}
if {[llength $used]} {
  puts "$name: [llength $used] spares in use by $::env(SPARE_RECORD): [join $used {, }]"
}

# stop on a missing input
foreach file [list $top_netlist $slice_netlist $slice_spef constraints/rtu.$mode.sdc] {
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
  }
}
set failures {}
if {![file readable $top_spef]} {
  lappend failures "no parasitics for the top's own wires ($top_spef)"
  puts "$name: no parasitics for the top's own wires, its wires count as none"
}

# Read the corner's views. The sequential ones are run-time copies whose clock gate arcs hold in every state.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $kit_dir/fakeram7_128x64.lib
read_liberty $kit_dir/fakeram_256x64.lib

# link the top with every slice copy
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier rtu
set slices [get_cells -filter "ref_name == rtu_slice" *]
puts "$name: [llength [get_cells -hierarchical *]] instances, [llength $slices] slices"
if {[llength $slices] != 8} {
  verdict 0 "[llength $slices] slice instances, 8 expected"
}

# read parasitics, each slice copy with its own path
if {[file readable $top_spef]} {
  read_spef $top_spef
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
puts "$name: parasitics read from $top_spef and 8 copies of $slice_spef"

# Count drivers without parasitics. A few tie cells and open outputs have no wires, but a netlist that does not
# match its parasitics leaves thousands. Spare cells' outputs are open by design and are counted apart, so that
# the 5,387 spares of the unit do not hide a netlist that misses its parasitics. Spares in use are not set apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  verdict 0 "no count of drivers without parasitics"
}
set drivers {}
foreach line [lrange $lines 1 end] {
  if {[string match "Found *" [string trim $line]]} {
    break
  }
  lappend drivers [string trim $line]
}
if {[llength $drivers] != $listed} {
  verdict 0 "[llength $drivers] drivers listed without parasitics, where the report counts $listed"
}
set spare_outputs [open_spare_outputs $drivers $used]
set unannotated [expr {$listed - $spare_outputs}]
set annotation_limit [expr {[llength [get_cells -hierarchical *]] / 100}]
puts "$name: $unannotated drivers without parasitics (at most $annotation_limit), and $spare_outputs open spare outputs"
if {$unannotated > $annotation_limit} {
  lappend failures "$unannotated drivers without parasitics"
}

# Read the mode's constraints behind the built tree. Port budgets then count from the mean clock arrival over
# every register, the slices' included, where the top's own sign-off takes the top's registers alone.
set ::clock_tree_built 1
read_sdc constraints/rtu.$mode.sdc

# The slice's SRAM models have a typical view only. Give them the 10% that the slice's own constraints give.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# report the worst slack of each side
proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    verdict 0 "no $side slack reported"
  }
  return $slack
}

set setup [worst max]
set hold [worst min]
puts "$name: worst setup slack $setup ps, worst hold slack $hold ps"
foreach {side slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    lappend failures "$side slack $slack ps"
  }
}

# List the worst paths that cross a slice's pins, in or out.
set boundary [get_pins -of_objects $slices]
set report [open $report_file w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "top $top_netlist $top_spef"
puts $report "slice $slice_netlist $slice_spef"
puts $report "worst setup $setup ps, worst hold $hold ps\n"
foreach {side path_delay} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -through $boundary -group_path_count 10 -format json
  }
  set paths {}
  foreach line [split $text \n] {
    if {[regexp {^\s*"startpoint": "(.*)",$} $line -> start]} continue
    if {[regexp {^\s*"endpoint": "(.*)",$} $line -> end]} continue
    if {[regexp {^\s*"slack": ([-0-9.e+]+)} $line -> slack]} {
      lappend paths [list [expr {$slack * 1e12}] $start $end]
    }
  }
  set paths [lsort -real -index 0 $paths]
  puts $report "Worst $side paths through slice pins"
  foreach path [lrange $paths 0 9] {
    puts $report [format "%9.1f  %s -> %s" {*}$path]
  }
  if {[llength $paths]} {
    puts [format "%s: worst %s across a slice boundary %.1f ps, %s -> %s" $name $side {*}[lindex $paths 0]]
  } else {
    lappend failures "no $side path crosses a slice boundary"
  }
  puts $report ""
}

# keep the worst path of each side in full
foreach path_delay {max min} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -sort_by_slack -group_path_count 1 -fields {capacitance slew fanout} -digits 1
  }
  puts $report $text
}
close $report
puts "$name: paths in $report_file"

if {[llength $failures]} {
  verdict 0 [join $failures {; }]
}
verdict 1 "setup $setup ps, hold $hold ps"
