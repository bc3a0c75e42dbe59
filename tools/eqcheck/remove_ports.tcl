# Output port removal

lassign $argv source target top
set ports [lrange $argv 3 end]

# Read the netlist.
set file [open $source]
set text [read $file]
close $file

# Find the top module's header and body.
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header list]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
set body_end [string first endmodule $text [lindex $header 1]]
if {$body_end < 0} {
  puts stderr "remove_ports: module $top in $source has no end"
  exit 1
}

# Drop the ports from the header.
set kept {}
foreach name [split [string range $text {*}$list] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
if {[llength $kept] + [llength $ports] != [llength [split [string range $text {*}$list] ,]]} {
  puts stderr "remove_ports: $source lacks some of the ports $ports"
  exit 1
}

# Declare each removed output as a wire, so that its driver stays and reads nothing.
set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$body_end - 1}]]
foreach port $ports {
  set pattern {^(\s*)output(\s*\[[^\]]*\])?\s+}
  append pattern $port {\s*;}
  if {[regsub -line $pattern $body "\\1wire\\2 $port;" body] != 1} {
    puts stderr "remove_ports: $port is not an output of $top in $source"
    exit 1
  }
  puts "remove_ports: $port taken off $top"
}

# Write the copy with the new header.
set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {[lindex $header 0] - 1}]]
puts -nonewline $file "module $top ([join $kept {, }]);"
puts -nonewline $file $body
puts -nonewline $file [string range $text $body_end end]
close $file
