# Slack of a routed level on the flow's own extraction

set slack_level $::env(SLACK_LEVEL)
set slack_database $::env(SLACK_DATABASE)
set slack_name "flow slack $slack_level"

proc fail {text} {
  global slack_name
  puts "$slack_name: FAIL, $text"
  exit 1
}

# stop on a missing input
if {$slack_level ni {slice top}} {
  fail "level $slack_level is neither slice nor top"
}
if {![file readable $slack_database]} {
  fail "cannot read $slack_database"
}

# Time the database as the route step and the ECO do after routing: both corners, functional constraints with
# scan_en free, propagated clocks and the kit's extraction rules. KIT_LIB_DIR, KIT_RULES and KIT_RC name an
# updated kit.
source flow/$slack_level/settings.tcl
read_kit_corners
read_db $slack_database
set ::clock_tree_built 1
if {$slack_level eq "slice"} {
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $wire_values
} else {
  read_sdc $sdc_file
  free_scan_enable
  set_wire_values
}
set_propagated_clock [all_clocks]
if {![file readable $extraction_rules]} {
  fail "cannot read $extraction_rules"
}
extract_parasitics -for_timing -ext_model_file $extraction_rules

# worst setup and hold at each corner
foreach scene {slow fast} corner {SS FF} {
  puts [format "%s: %s setup %.1f ps, hold %.1f ps" $slack_name $corner \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts "$slack_name: PASS, extracted with $extraction_rules"
