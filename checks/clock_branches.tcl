# Clock branches of the slices and their partner top registers

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set liberty_dir $::env(FLAT_LIBERTY)
set kit_dir $::env(FLAT_KIT_LIB)
set name "clock branches $corner"

proc fail {text} {
  global name
  puts "$name: FAIL, $text"
  exit 1
}

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef constraints/rtu.func.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the corner's views, the sequential ones with clock gate arcs that hold in every state.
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
if {[llength $slices] == 0} {
  fail "no slice instance"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
set ::clock_tree_built 1
read_sdc constraints/rtu.func.sdc

# clk arrival at a pin, midway between early and late, as the flat timing takes it
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# leaf input pins on the net of a pin, through the hierarchy
proc leaf_loads {pin} {
  set loads {}
  set nets [list [get_nets -of_objects $pin]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen [get_full_name $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        lappend loads $load
        continue
      }
      set inner [get_nets -quiet [get_full_name $load]]
      if {$inner ne {} && [get_full_name $inner] ni $seen} {
        lappend nets $inner
      }
    }
  }
  return $loads
}

proc output_pin {inst} {
  lindex [get_pins -of_objects $inst -filter "direction == output"] 0
}

# Walk a clock tree from a driver pin to the register clock pins, summing the net and the cell delays on the
# way. Each register gets its node, arrival, wire delay and cell delay.
set registers [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  dict set registers [get_full_name $pin] 1
}
set records [dict create]
proc walk {node driver wire cell} {
  global registers records
  set driver_arrival [arrival $driver]
  foreach load [leaf_loads $driver] {
    set load_arrival [arrival $load]
    set load_wire [expr {$wire + $load_arrival - $driver_arrival}]
    set inst [get_cells -of_objects $load]
    if {[dict exists $registers [get_full_name $load]]} {
      dict set records [get_full_name $inst] [list $node $load_arrival $load_wire $cell]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $inst ref_name]]} {
      set output [output_pin $inst]
      walk $node $output $load_wire [expr {$cell + [arrival $output] - $load_arrival}]
    }
  }
}

# Find the column nodes, the drivers of the slices' clock pins, and walk from each.
set column_nodes [dict create]
foreach slice $slices {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $slice]/clk]] -filter "direction == output"]
  dict lappend column_nodes [get_full_name $driver] [get_full_name $slice]
}
set node_arrivals [dict create]
dict for {node column_slices} $column_nodes {
  dict set node_arrivals $node [arrival [get_pins $node]]
  walk $node [get_pins $node] 0 0
}
puts "$name: [dict size $records] registers below [dict size $column_nodes] column nodes"

# Print each register branch, from the column node to its tap.
dict for {node column_slices} $column_nodes {
  set previous [dict get $node_arrivals $node]
  foreach load [leaf_loads [get_pins $node]] {
    if {[lindex [split [get_full_name $load] /] 0] in $column_slices} continue
    set pin $load
    while 1 {
      set inst [get_cells -of_objects $pin]
      set output [output_pin $inst]
      set input_arrival [arrival $pin]
      set output_arrival [arrival $output]
      puts [format "%s: branch %s %s %s, wire %.2f ps, cell %.2f ps" $name $node [get_full_name $inst] \
        [get_property $inst ref_name] [expr {$input_arrival - $previous}] [expr {$output_arrival - $input_arrival}]]
      set previous $output_arrival
      set loads [leaf_loads $output]
      if {[llength $loads] != 1} break
      set pin [lindex $loads 0]
    }
  }
}

# Split each slice's difference from its partner top registers into the column nodes, the wires and the cells
# below them.
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set own [dict filter $records key $slice_name/*]
  set node [dict get $node_arrivals [lindex [lindex [dict values $own] 0] 0]]
  set own_arrival [mean [lmap {key value} $own {lindex $value 1}]]
  set own_wire [mean [lmap {key value} $own {lindex $value 2}]]
  set own_cell [mean [lmap {key value} $own {lindex $value 3}]]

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
    if {[string first / $cell] < 0 && [dict exists $records $cell]} {
      dict set partners $cell [dict get $records $cell]
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $end]]
    if {[string first / $cell] < 0 && [dict exists $records $cell]} {
      dict set partners $cell [dict get $records $cell]
    }
  }
  if {[dict size $partners] == 0} {
    fail "no partner top register of $slice_name"
  }
  set partner_node [mean [lmap {key value} $partners {dict get $node_arrivals [lindex $value 0]}]]
  set partner_arrival [mean [lmap {key value} $partners {lindex $value 1}]]
  set partner_wire [mean [lmap {key value} $partners {lindex $value 2}]]
  set partner_cell [mean [lmap {key value} $partners {lindex $value 3}]]
  set columns [lsort [lmap {key value} $partners {lindex $value 0}]]
  set shares [join [lmap column [lsort -unique $columns] {
    format "%s %d" [lindex [split $column /] 0] [llength [lsearch -all -exact $columns $column]]
  }] ", "]
  puts [format "%s: %s node %.2f ps, wire %.2f ps, cell %.2f ps; %d partners (%s) node %.2f ps, wire %.2f ps,\
    cell %.2f ps; difference %+.2f ps" $name $slice_name $node $own_wire $own_cell [dict size $partners] $shares \
    $partner_node $partner_wire $partner_cell [expr {$own_arrival - $partner_arrival}]]
}
