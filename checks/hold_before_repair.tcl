# Hold slack by class before the clock tree step's repair

set hold_check_level $::env(HOLD_LEVEL)
set hold_check_flow_script flow/$hold_check_level/cts.tcl
set hold_check_name "hold before repair $hold_check_level"

proc fail {text} {
  global hold_check_name
  puts "$hold_check_name: FAIL, $text"
  exit 1
}

# Cut the flow's own clock tree script at its first repair and at its hold repair. The copy of the
# stitched database that the script reads lies in the folder that SLICE_BUILD or TOP_BUILD names.
if {![file readable $hold_check_flow_script]} {
  fail "cannot read $hold_check_flow_script"
}
set hold_check_stream [open $hold_check_flow_script]
set hold_check_lines [split [read $hold_check_stream] \n]
close $hold_check_stream
set hold_check_first_repair [lsearch -regexp $hold_check_lines {^repair_timing }]
set hold_check_hold_repair [lsearch -regexp $hold_check_lines {^(repair_timing -hold|repair_hold_to_margin)}]
if {$hold_check_first_repair < 0 || $hold_check_hold_repair < $hold_check_first_repair} {
  fail "no repair_timing, or no hold repair after it, in $hold_check_flow_script"
}
puts "$hold_check_name: stops $hold_check_flow_script before line [expr {$hold_check_first_repair + 1}] and before line [expr {$hold_check_hold_repair + 1}]"

# Run the script to its first repair, with the path of its own file for its source commands.
info script $hold_check_flow_script
uplevel #0 [join [lrange $hold_check_lines 0 $hold_check_first_repair-1] \n]
source checks/hold_classes.tcl
if {[design_level] ne $hold_check_level} {
  fail "the script built a [design_level], not a $hold_check_level"
}
proc hold_buffer_count {} {
  llength [lmap cell [get_cells -quiet hold*] {expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] ? 1 : [continue]}}]
}
puts [format "%s: worst hold slack %.1f ps, %d hold buffers, before repair" $hold_check_name \
  [sta::worst_slack -min] [hold_buffer_count]]
hold_slack_classes $hold_check_level $hold_margin "before repair"

# Run the repairs ahead of the hold repair, which mend some hold paths too.
info script $hold_check_flow_script
uplevel #0 [join [lrange $hold_check_lines $hold_check_first_repair $hold_check_hold_repair-1] \n]
puts [format "%s: worst hold slack %.1f ps, %d hold buffers, before the hold repair" $hold_check_name \
  [sta::worst_slack -min] [hold_buffer_count]]
hold_slack_classes $hold_check_level $hold_margin "before the hold repair"
puts "$hold_check_name: PASS"
