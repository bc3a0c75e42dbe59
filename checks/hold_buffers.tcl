# Hold buffers of a routed level by class

set level $::env(HOLD_LEVEL)
set database $::env(HOLD_DATABASE)
set name "hold buffers $level"

proc fail {text} {
  global name
  puts "$name: FAIL, $text"
  exit 1
}

# stop on a missing input
if {$level ni {slice top}} {
  fail "level $level is neither slice nor top"
}
if {![file readable $database]} {
  fail "cannot read $database"
}
# Read the level's views at FF. The class of a path needs its arcs only, so one corner serves.
source flow/$level/settings.tcl
source checks/hold_classes.tcl
read_kit_timing FF
read_db $database
if {[design_level] ne $level} {
  fail "$database holds a [design_level], not a $level"
}

# The repair names every buffer that it adds for hold hold<number>.
set buffers [get_cells -quiet hold*]
set buffers [lmap cell $buffers {expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] ? $cell : [continue]}}]
puts "$name: [llength $buffers] hold buffers in $database"
if {![llength $buffers]} {
  fail "no hold buffer found"
}

# classify
set counts [hold_buffer_classes $level $buffers]
foreach class $hold_class_names {
  puts [format "%s: %-30s %6d" $name [dict get $hold_class_titles $class] [dict get $counts $class]]
}
puts "$name: PASS, [llength $buffers] hold buffers classified"
