# Clock arrivals of the slices against the top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set liberty_dir $::env(FLAT_LIBERTY)
set limit $::env(ARRIVAL_LIMIT)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(FLAT_KIT_LIB)]} {
  set kit_dir $::env(FLAT_KIT_LIB)
}
set name "clock arrivals $corner"

proc fail {text} {
  global name
  puts "$name: FAIL, $text"
  exit 1
}

# Spares that a metal-only patch took into use count as design cells.
source [file join [file dirname [info script]] spare_record.tcl]
if {[catch {spares_in_use} used]} {
  fail $used
}
if {[llength $used]} {
  puts "$name: [llength $used] spares in use by $::env(SPARE_RECORD): [join $used {, }]"
}

# stop on a missing input
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef constraints/rtu.$mode.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "the limit '$limit' is not a positive number of ps"
}

# Read the corner's views. The sequential ones are run-time copies whose clock gate arcs hold in every state.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $kit_dir/fakeram7_128x64.lib
read_liberty $kit_dir/fakeram_256x64.lib

# link the top with every slice copy and read their parasitics
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier rtu
set slices [get_cells -filter "ref_name == rtu_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, 8 expected"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
# Count the open outputs of spares not in use, which have no net, apart from the drivers without parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  fail "no count of drivers without parasitics"
}
set drivers {}
foreach line [lrange $lines 1 end] {
  if {[string match "Found *" [string trim $line]]} {
    break
  }
  lappend drivers [string trim $line]
}
if {[llength $drivers] != $listed} {
  fail "[llength $drivers] drivers listed without parasitics, where the report counts $listed"
}
set spare_outputs [open_spare_outputs $drivers $used]
set unannotated [expr {$listed - $spare_outputs}]
set annotation_limit [expr {[llength [get_cells -hierarchical *]] / 100}]
puts "$name: parasitics read, $unannotated drivers without them (at most $annotation_limit), and $spare_outputs open spare outputs"
if {$unannotated > $annotation_limit} {
  fail "$unannotated drivers without parasitics"
}

# Read the mode's constraints behind the built tree.
set ::clock_tree_built 1
read_sdc constraints/rtu.$mode.sdc

# clk arrival at a pin, midway between early and late, as the flow takes it
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Sort the clk register clock pins into the top's and each slice's.
set top_pins [dict create]
set slice_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set pin_name [get_full_name $pin]
  if {[regexp {^(u_slice_[0-9]+)/} $pin_name -> slice_name]} {
    dict lappend slice_pins $slice_name $pin
  } else {
    dict set top_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
puts "$name: [dict size $top_pins] top registers on clk"

# Take the top's mean over all of its registers on clk.
set top_arrivals [dict create]
dict for {cell pin} $top_pins {
  set arrival [pin_arrival $pin]
  if {$arrival eq {}} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  dict set top_arrivals $cell $arrival
}
set top_mean [mean [dict values $top_arrivals]]
puts [format "%s: top insertion delay %.1f ps, mean over %d registers" $name $top_mean [dict size $top_arrivals]]

# For each slice: its registers, and the top registers that launch into its inputs or capture from its outputs
set failures {}
set offsets {}
foreach slice $slices {
  set slice_name [get_full_name $slice]
  if {![dict exists $slice_pins $slice_name]} {
    fail "no clk registers in $slice_name"
  }
  set arrivals {}
  foreach pin [dict get $slice_pins $slice_name] {
    set arrival [pin_arrival $pin]
    if {$arrival eq {}} {
      fail "no clk arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set slice_mean [mean $arrivals]
  set clock_pin [pin_arrival [get_pins $slice_name/clk]]
  if {$clock_pin eq {}} {
    fail "no clk arrival at $slice_name/clk"
  }

  # top registers on either side of the slice's data pins
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice_name/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set partners [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $start]]
    if {[dict exists $top_arrivals $cell]} {
      dict set partners $cell launch
    }
  }
  set launching [dict size $partners]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $end]]
    if {[dict exists $top_arrivals $cell] && ![dict exists $partners $cell]} {
      dict set partners $cell capture
    }
  }
  if {$launching == 0 || [dict size $partners] == $launching} {
    fail "no top register found on one side of $slice_name"
  }
  set partner_mean [mean [lmap cell [dict keys $partners] {dict get $top_arrivals $cell}]]
  set offset [expr {$slice_mean - $partner_mean}]
  lappend offsets $offset
  puts [format "%s: %s clock pin %.1f ps, own tree %.1f ps, registers %.1f ps over %d, partner top registers %.1f ps over %d (%d launch, %d capture), difference %+.1f ps" \
    $name $slice_name $clock_pin [expr {$slice_mean - $clock_pin}] $slice_mean [llength $arrivals] $partner_mean \
    [dict size $partners] $launching [expr {[dict size $partners] - $launching}] $offset]
  if {abs($offset) > $limit} {
    lappend failures [format "%s %+.1f ps" $slice_name $offset]
  }
}

# verdict
set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? 1 : abs($a) > abs($b) ? -1 : 0}}}} $offsets] 0]
if {[llength $failures]} {
  fail [format "%d of 8 slices differ from their top registers by more than %s ps: %s" [llength $failures] $limit \
    [join $failures {, }]]
}
puts [format "%s: PASS, every slice within %s ps of its top registers, largest difference %+.1f ps" $name $limit $worst]
