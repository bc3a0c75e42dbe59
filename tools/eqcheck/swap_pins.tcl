# Pin swap on one gate

lassign $argv source target cell_pattern first second

# Read the netlist.
set file [open $source]
set text [read $file]
close $file

# Find the first instance of a cell that matches, up to the end of its connections.
if {![regexp -indices "\\m($cell_pattern)\\s+(\\S+)\\s*\\((\[^;\]*)\\)\\s*;" $text -> cell name connections]} {
  puts stderr "swap_pins: no instance of $cell_pattern in $source"
  exit 1
}
set pins [string range $text {*}$connections]

# Exchange the nets on the two pins.
foreach pin [list $first $second] {
  if {![regexp "\\.$pin\\s*\\((\[^)\]*)\\)" $pins -> net($pin)]} {
    puts stderr "swap_pins: [string range $text {*}$cell] has no pin $pin"
    exit 1
  }
}
set swapped [string map [list ".$first\($net($first)\)" ".$first\($net($second)\)" \
  ".$second\($net($second)\)" ".$second\($net($first)\)"] $pins]
puts "swap_pins: [string range $text {*}$name] ([string range $text {*}$cell]) has the nets of $first\
  ([string trim $net($first)]) and $second ([string trim $net($second)]) swapped"

# Write the copy.
set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {[lindex $connections 0] - 1}]]
puts -nonewline $file $swapped
puts -nonewline $file [string range $text [expr {[lindex $connections 1] + 1}] end]
close $file
