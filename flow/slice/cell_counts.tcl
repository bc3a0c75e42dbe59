# Cell counts of a netlist

set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# Count kit cells by threshold flavour, and registers and macros apart.
array set flavour_count {R 0 L 0 SL 0}
set registers 0
set macros 0
foreach {line master flavour} [regexp -all -inline -line {^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s} $text] {
  incr flavour_count($flavour)
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr registers
  }
}
set macros [llength [regexp -all -inline -line {^\s*fakeram\w*\s} $text]]

set cells [expr {$flavour_count(R) + $flavour_count(L) + $flavour_count(SL)}]
puts "counts: $netlist"
puts [format "counts: %d cells, %d registers, %d macros" $cells $registers $macros]
foreach flavour {R L SL} {
  puts [format "counts: %-2s %6d cells %5.1f%%" $flavour $flavour_count($flavour) [expr {$cells ? 100.0 * $flavour_count($flavour) / $cells : 0}]]
}
