# Power of a routed level at the typical corner

set level $::env(POWER_LEVEL)
set database $::env(POWER_DATABASE)
if {$level ni {slice top}} {
  error "power: POWER_LEVEL must be slice or top, not $level"
}
if {![file readable $database]} {
  error "power: cannot read $database"
}
puts "power: $level, $database at TT"

# views of the level's own flow, at the typical corner alone
source flow/$level/settings.tcl
source flow/power_recovery.tcl
if {$level eq "slice"} {
  set_thread_count $thread_count
}
read_kit_timing TT
read_db $database
if {$level eq "slice"} {
  read_sdc constraints/rtu_slice.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
} else {
  read_sdc $sdc_file
  free_scan_enable
  set_wire_values
}
set_propagated_clock [all_clocks]

# Time and price the layout on extracted wires. With no activity given, every input toggles in a tenth of the
# core cycles and the timer carries that through the logic.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_power -digits 4
report_power_line power $level
