# Liberty arc scaling

lassign $argv liberty pin timing_type factor copy

set channel [open $liberty]
set text [read $channel]
close $channel

# Find the pin's first arc of that type, which ends where its timing group closes.
set pin_start [string first "pin(\"$pin\")" $text]
if {$pin_start < 0} {
  error "scale arc: no pin $pin in $liberty"
}
set next_pin [string first "pin(" $text [expr {$pin_start + 1}]]
set arc_start [string first "timing_type : $timing_type;" $text $pin_start]
if {$arc_start < 0 || ($next_pin >= 0 && $arc_start > $next_pin)} {
  error "scale arc: pin $pin has no $timing_type arc in $liberty"
}
set arc_end [string first "\n      \}\n" $text $arc_start]
set arc [string range $text $arc_start $arc_end]

# Scale every number of the arc's tables.
set count 0
set scaled ""
set position 0
foreach {range} [regexp -all -indices -inline {values\([^;]*\);} $arc] {
  lassign $range first last
  set table [string range $arc $first $last]
  set numbers [regexp -all -inline {[-0-9.]+(?:e[-+]?[0-9]+)?} [string range $table 7 end]]
  incr count [llength $numbers]
  set table [regsub -all {[-0-9.]+(?:e[-+]?[0-9]+)?} $table {[format %.2f [expr {& * $factor}]]}]
  set table [subst -nobackslashes -novariables $table]
  append scaled [string range $arc $position [expr {$first - 1}]] $table
  set position [expr {$last + 1}]
}
append scaled [string range $arc $position end]
if {$count == 0} {
  error "scale arc: the $timing_type arc of $pin has no table values"
}

set channel [open $copy w]
puts -nonewline $channel [string replace $text $arc_start $arc_end $scaled]
close $channel
puts "scale arc: $count values of the $timing_type arc of $pin scaled by $factor in $copy"
