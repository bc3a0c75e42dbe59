# Unit timing view against flat timing

set side $::env(UNIT_SIDE)
set corner $::env(UNIT_CORNER)
set handoff $::env(UNIT_HANDOFF)
set liberty $::env(UNIT_LIBERTY)
set figures $::env(UNIT_FIGURES)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(UNIT_KIT_LIB_DIR)]} {
  set kit_dir $::env(UNIT_KIT_LIB_DIR)
}
set name "unit liberty $side $corner"

# The view and flat timing differ only by table lookup and the view's two decimals, under 1 ps on the routed
# unit. Faults of a view are tens of picoseconds: a port driver counted into every arc adds about 25, and a
# derate counted on one side only moves a 1 ns clock-to-output by 48. The limit is half the hold uncertainty,
# so that a view never hides more than half of the hold margin at the unit's ports.
set tolerance 5.0

# Ports by interface and clock. Each is timed late and early, inputs to their first register and outputs
# from their last one.
set tested_inputs {
  ray_in_valid clk
  node_rsp_data[0] clk
  tmax_valid clk
  csr_req reg_clk
}
set tested_outputs {
  leaf_valid clk
  node_req_valid clk
  ray_in_ready clk
  csr_ack reg_clk
}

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
set inputs [list constraints/rtu.func.sdc $handoff/rtu.v]
if {$side eq "flat"} {
  file delete -force $figures
  lappend inputs $handoff/rtu_$corner.spef $handoff/rtu_slice.v $handoff/rtu_slice_$corner.spef
} else {
  lappend inputs $liberty $figures
}
foreach file $inputs {
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
  }
}

# Read the corner's cells as the views were written, from the kit's own files.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}

# Write a top that holds the unit's view alone, with the routed unit's ports.
proc unit_wrapper {netlist file} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {![regexp {module rtu \(([^;]*)\);\n((?:\s*(?:input|output|inout)[^;]*;\n)+)} $text -> ports declarations]} {
    verdict 0 "no port list of module rtu in $netlist"
  }
  set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $ports]
  set channel [open $file w]
  puts $channel "module unit ([join $names {, }]);"
  puts $channel $declarations
  puts $channel "  rtu u_rtu ([join [lmap port $names {format ".%s(%s)" $port $port}] {, }]);"
  puts $channel "endmodule"
  close $channel
  return [llength $names]
}

if {$side eq "flat"} {
  # Link the top with every slice copy and give each copy its own parasitics.
  read_liberty $kit_dir/fakeram7_128x64.lib
  read_liberty $kit_dir/fakeram_256x64.lib
  read_verilog $handoff/rtu_slice.v
  read_verilog $handoff/rtu.v
  link_design -hier rtu
  set slices [get_cells -filter "ref_name == rtu_slice" *]
  if {[llength $slices] != 8} {
    verdict 0 "[llength $slices] slice instances, 8 expected"
  }
  read_spef $handoff/rtu_$corner.spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $handoff/rtu_slice_$corner.spef
  }

  # Count drivers without parasitics, which a netlist that does not match its parasitics leaves by thousands.
  # Open outputs of spares not in use have no net and are counted apart.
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
    verdict 0 "$unannotated drivers without parasitics"
  }
} else {
  set port_count [unit_wrapper $handoff/rtu.v [file rootname $figures].unit.v]
  read_liberty $liberty
  read_verilog [file rootname $figures].unit.v
  link_design unit
  puts "$name: view $liberty linked with $port_count ports"
}

# Read the sign-off constraints with their port drivers and derates on both sides. The view was written without
# drivers, so this also shows that it does not count them twice.
set ::clock_tree_built 1
read_sdc constraints/rtu.func.sdc
set_propagated_clock [all_clocks]

# The slice views gave the typical-only SRAM models 10% both ways, as the slice's constraints do.
if {$side eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
}

# Count each tested port's delay from the clock's edge at the port, because the constraints' reference
# register exists only in the flat netlist.
foreach {port clock} $tested_inputs {
  unset_input_delay -clock $clock [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $tested_outputs {
  unset_output_delay -clock $clock [get_ports $port]
  set_output_delay 0 -clock $clock [get_ports $port]
}

# worst slack of the paths that a report_checks call finds, in ps, with its endpoint
proc worst_path {args} {
  global name
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 3]
  if {![regexp {Endpoint: (\S+)} $text -> endpoint]} {
    return {}
  }
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    verdict 0 "no slack in the path of report_checks $args"
  }
  return [list $slack $endpoint]
}

# Time every tested path.
set results {}
foreach {port clock} $tested_inputs {
  foreach {check path_delay} {setup max hold min} {
    lappend results [list "$check $port" {*}[worst_path -from [get_ports $port] -path_delay $path_delay]]
  }
}
foreach {port clock} $tested_outputs {
  foreach {check path_delay} {late max early min} {
    lappend results [list "$check $port" {*}[worst_path -to [get_ports $port] -path_delay $path_delay]]
  }
}
foreach {check path_delay} {late max early min} {
  lappend results [list "$check port to port" {*}[worst_path -from [all_inputs -no_clocks] -to [all_outputs] \
    -path_delay $path_delay]]
}

# The flat side keeps its figures for the view's side.
if {$side eq "flat"} {
  set channel [open $figures w]
  foreach result $results {
    puts $channel $result
  }
  close $channel
  puts "$name: [llength $results] figures written to $figures"
  exit 0
}

# Compare each path's slack in the view with flat timing.
set channel [open $figures]
set flat {}
while {[gets $channel line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel
set failures {}
foreach result $results {
  set path [lindex $result 0]
  if {![dict exists $flat $path]} {
    verdict 0 "flat timing has no figure for $path in $figures"
  }
  set view_path [lrange $result 1 end]
  set flat_path [dict get $flat $path]
  if {![llength $flat_path] && ![llength $view_path]} {
    puts "$name: $path, no timed path in flat timing or in the view"
    if {![string match "*port to port" $path]} {
      lappend failures "$path is not timed"
    }
    continue
  }
  if {![llength $flat_path] || ![llength $view_path]} {
    puts "$name: $path, timed only in [expr {[llength $flat_path] ? {flat timing} : {the view}}]"
    lappend failures "$path is timed on one side only"
    continue
  }
  lassign $view_path view_slack
  lassign $flat_path flat_slack flat_endpoint
  set difference [expr {$view_slack - $flat_slack}]
  set within [expr {abs($difference) <= $tolerance}]
  puts [format "%s: %-24s view %8.2f ps, flat %8.2f ps, difference %+6.2f ps (at most %.1f) %s, flat endpoint %s" \
    $name $path $view_slack $flat_slack $difference $tolerance [expr {$within ? "ok" : "OUT"}] $flat_endpoint]
  if {!$within} {
    lappend failures [format "%s differs by %+.2f ps" $path $difference]
  }
}

if {[llength $failures]} {
  verdict 0 [join $failures {; }]
}
verdict 1 "[llength $results] paths within $tolerance ps of flat timing"
