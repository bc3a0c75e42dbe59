# Scan chain cut

lassign $argv netlist order chain position copy

# Find the flop at that place of the chain.
set flop ""
set channel [open $order]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] row_chain row_position instance
  if {$row_chain == $chain && $row_position == $position} {
    set flop $instance
  }
}
close $channel
if {$flop eq ""} {
  error "scan cut: chain $chain has no flop at position $position"
}

# Open the flop's scan input in a copy of the netlist.
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$flop " $text]
if {$start < 0} {
  error "scan cut: $flop is not in $netlist"
}
set end [string first ";" $text $start]
set cell [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $cell {.SI()} cut]} {
  error "scan cut: $flop has no SI connection"
}
set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "scan cut: chain $chain opened at position $position, the scan input of $flop"
