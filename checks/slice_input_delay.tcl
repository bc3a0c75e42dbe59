# Earliest arrival at the slice inputs

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set name "slice input delay $mode $corner"

proc fail {text} {
  global name
  puts "$name: FAIL, $text"
  exit 1
}

# Read the corner's views and link the top with every slice copy.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $kit_dir/fakeram7_128x64.lib
read_liberty $kit_dir/fakeram_256x64.lib
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier rtu
set slices [get_cells -filter "ref_name == rtu_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, 8 expected"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/rtu.$mode.sdc

# early and late arrival of the clk edge, or of data, from report_arrival
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {all early late} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $early
  }
  return $found
}

# Take each slice's reference as the mean clock arrival over every eighth register, as its own constraints do.
set register_clock_pins [all_registers -clock_pins -edge_triggered]
puts "$name: [llength $register_clock_pins] register clock pins"
set results {}
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set clock_pins {}
  foreach pin $register_clock_pins {
    if {[string match $slice_name/* [get_full_name $pin]]} {
      lappend clock_pins $pin
    }
  }
  set sum 0.0
  set count 0
  set index 0
  foreach pin $clock_pins {
    if {[incr index] % 8} continue
    set early [arrival $pin]
    if {![llength $early]} continue
    set sum [expr {$sum + [lindex $early 0]}]
    incr count
  }
  if {$count == 0} {
    fail "no clock arrival at the registers of $slice_name"
  }
  set reference [expr {$sum / $count}]
  puts [format "%s: %s reference %.1f ps over %d registers" $name $slice_name $reference $count]

  # earliest data at each input pin against the reference
  foreach pin [get_pins $slice_name/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en}} continue
    set early [arrival $pin]
    if {![llength $early]} {
      puts "$name: $slice_name/$port has no arrival from clk"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$early]
    lappend results [list [expr {$earliest - $reference}] $slice_name $port]
  }
}

# Report the smallest offset over every slice and input, and the smallest by port group.
set results [lsort -real -index 0 $results]
if {![llength $results]} {
  fail "no input arrival found"
}
set groups {}
foreach result $results {
  lassign $result offset slice_name port
  regsub {\[.*} $port {} group
  if {![dict exists $groups $group]} {
    dict set groups $group $result
  }
}
dict for {group result} $groups {
  puts [format "%s: group %-16s earliest %7.1f ps at %s/%s" $name $group {*}$result]
}
puts [format "%s: earliest input %.1f ps after the reference, at %s/%s" $name {*}[lindex $results 0]]
