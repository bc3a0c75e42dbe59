# Top clock trim against the slices

source flow/top/settings.tcl
source eco/eco_steps.tcl

set top_netlist $::env(TRIM_TOP_NETLIST)
set top_parasitics $::env(TRIM_TOP_PARASITICS)
set slice_netlist $::env(TRIM_SLICE_NETLIST)
set slice_parasitics $::env(TRIM_SLICE_PARASITICS)
set liberty_dir $::env(TRIM_LIBERTY)
set table $::env(TRIM_TABLE)
set limit $::env(TRIM_LIMIT)
set scenes {slow SS fast FF}
set started [clock seconds]

# Read both corners into one session. The sequential views are run-time copies whose clock gate arcs hold in
# every state, as in the flat timing of the unit.
define_corners {*}[dict keys $scenes]
dict for {scene corner} $scenes {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF} {
      read_liberty -corner $scene [lindex [glob $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty -corner $scene $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $scene $kit_lib_dir/fakeram7_128x64.lib
  read_liberty -corner $scene $kit_lib_dir/fakeram_256x64.lib
}

# link the top with every slice copy and read both levels' parasitics
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier rtu
set slices [get_cells -filter "ref_name == rtu_slice" *]
if {[llength $slices] == 0} {
  error "trim: no slice instance"
}
dict for {scene corner} $scenes {
  read_spef -corner $scene $top_parasitics/$corner.spef
  foreach slice $slices {
    read_spef -corner $scene -path [get_full_name $slice] $slice_parasitics/$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
puts "trim: [llength $slices] slices linked with the parasitics of $top_parasitics and $slice_parasitics"

# clk arrival at a pin, midway between early and late, as the flat timing takes it
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "trim: no clk arrival at [get_full_name $pin]"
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

# Find each column node as the driver of a slice clock pin. Its other load heads the register branch: a
# chain of single buffers, the trim buffers, down to the tap, the last buffer before the tree fans out.
set column_nodes [dict create]
foreach slice $slices {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $slice]/clk]] -filter "direction == output"]
  dict lappend column_nodes [get_full_name $driver] $slice
}
set branches [dict create]
dict for {node column_slices} $column_nodes {
  set slice_names [lmap slice $column_slices {get_full_name $slice}]
  set heads [lmap load [leaf_loads [get_pins $node]] {
    if {[lindex [split [get_full_name $load] /] 0] in $slice_names} continue
    set load
  }]
  if {[llength $heads] != 1} {
    error "trim: column node $node drives [llength $heads] cells beside its slices, one expected"
  }
  set chain {}
  set pin [lindex $heads 0]
  while 1 {
    set inst [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $inst ref_name]]} {
      error "trim: [get_full_name $inst] on the branch of $node is no buffer"
    }
    lappend chain $inst
    set loads [leaf_loads [output_pin $inst]]
    if {[llength $loads] != 1} {
      break
    }
    set pin [lindex $loads 0]
  }
  dict set branches $node $chain
  puts "trim: column node $node, slices [join [lmap slice $column_slices {get_full_name $slice}]],\
    branch [join [lmap inst $chain {format %s=%s [get_full_name $inst] [get_property $inst ref_name]}]]"
}

# Walk the tree below each tap to the register clock pins, and note the column of each register.
set registers [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  dict set registers [get_full_name $pin] 1
}
set register_column [dict create]
dict for {node chain} $branches {
  set drivers [list [output_pin [lindex $chain end]]]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach load [leaf_loads $driver] {
        if {[dict exists $registers [get_full_name $load]]} {
          dict set register_column [get_full_name [get_cells -of_objects $load]] [list $node $load]
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [get_property [get_cells -of_objects $load] ref_name]]} {
          lappend next [output_pin [get_cells -of_objects $load]]
        }
      }
    }
    set drivers $next
  }
}
set top_count [llength [lmap pin [dict keys $registers] {if {[string first / $pin] == [string last / $pin]} {set pin} else continue}]]
puts "trim: [dict size $register_column] of $top_count top registers below the taps"
if {[dict size $register_column] != $top_count} {
  error "trim: [expr {$top_count - [dict size $register_column]}] top registers hang on no tap"
}

# Take each slice's partners as the flat timing does: the top registers that launch into its inputs or
# capture from its outputs.
set partners [dict create]
set slice_registers [dict create]
set slice_names [lmap slice $slices {get_full_name $slice}]
foreach pin [dict keys $registers] {
  set prefix [lindex [split $pin /] 0]
  if {$prefix in $slice_names && [string first / $pin] > 0} {
    dict lappend slice_registers $prefix [get_pins $pin]
  }
}
foreach slice $slices {
  set name [get_full_name $slice]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $start]]
    if {[dict exists $register_column $cell]} {
      dict set found $cell 1
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $end]]
    if {[dict exists $register_column $cell]} {
      dict set found $cell 1
    }
  }
  if {[dict size $found] == 0} {
    error "trim: no top register found beside $name"
  }
  dict set partners $name [lmap cell [dict keys $found] {lindex [dict get $register_column $cell] 1}]
  if {![dict exists $slice_registers $name]} {
    error "trim: no clk registers in $name"
  }
}

# Offset of each slice from its partners at both corners, in full: the mean of its registers less the mean of
# its partner top registers.
proc exact_offsets {} {
  global slices slice_registers partners scenes
  set result [dict create]
  foreach scene [dict keys $scenes] {
    foreach slice $slices {
      set name [get_full_name $slice]
      set own [mean [lmap pin [dict get $slice_registers $name] {arrival $pin $scene}]]
      set other [mean [lmap pin [dict get $partners $name] {arrival $pin $scene}]]
      dict set result $scene $name [expr {$own - $other}]
    }
  }
  return $result
}

# the largest offset at either corner
proc largest {result} {
  tcl::mathfunc::max {*}[lmap value [concat {*}[lmap scene [dict keys $result] {dict values [dict get $result $scene]}]] {
    expr {abs($value)}
  }]
}

proc report_offsets {stage result} {
  global scenes
  dict for {scene corner} $scenes {
    puts [format "trim: %s %s slices from their partners %s ps" $stage $corner \
      [join [lmap {name value} [dict get $result $scene] {format %+.1f $value}]]]
  }
}

# The share of each slice's partners on each column, and a sample of each column's registers, every one up to
# 300 and evenly spread beyond, whose mean arrival stands for the column's.
set shares [dict create]
foreach slice $slices {
  set name [get_full_name $slice]
  set count [llength [dict get $partners $name]]
  dict for {node chain} $branches {
    dict set shares $name $node 0.0
  }
  foreach pin [dict get $partners $name] {
    set node [lindex [dict get $register_column [get_full_name [get_cells -of_objects $pin]]] 0]
    dict set shares $name $node [expr {[dict get $shares $name $node] + 1.0 / $count}]
  }
}
set samples [dict create]
dict for {cell entry} $register_column {
  dict lappend samples [lindex $entry 0] [lindex $entry 1]
}
dict for {node pins} $samples {
  set step [expr {max(1, [llength $pins] / 300)}]
  set kept {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend kept [lindex $pins $index]
  }
  dict set samples $node $kept
}

# Arrivals that a trim change moves: each column's sampled registers and each slice's clock pin, at both
# corners.
proc probe {} {
  global samples slices scenes
  set values [dict create]
  foreach scene [dict keys $scenes] {
    dict for {node pins} $samples {
      dict set values $scene $node [mean [lmap pin $pins {arrival $pin $scene}]]
    }
    foreach slice $slices {
      dict set values $scene [get_full_name $slice] [arrival [get_pins [get_full_name $slice]/clk] $scene]
    }
  }
  return $values
}

# Candidate masters: every buffer of the flavours that the trim cells use, less those that the kit update bans.
set banned [banned_cells]
set flavours [lsort -unique [lmap cell $clock_trim_cells {regsub {^.*_ASAP7_75t_} $cell {}}]]
set candidates {}
foreach flavour $flavours {
  foreach cell [get_lib_cells -quiet */BUFx*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    regexp {^(\w+)_ASAP7_75t_} $name -> base
    if {$base ni $banned && $name ni $candidates} {
      lappend candidates $name
    }
  }
}
puts "trim: [llength $candidates] candidate masters, [join $candidates]"
set start [dict create]
dict for {node chain} $branches {
  foreach inst $chain {
    dict set start [get_full_name $inst] [get_property $inst ref_name]
  }
}

# Measure the options of each branch: every candidate master on each of its trim buffers and its tap, one
# change at a time. An option moves the column's registers, and through the column node's load the slices'
# clock pins, at both corners.
set result [exact_offsets]
report_offsets before $result
set base [probe]
set options [dict create]
dict for {node chain} $branches {
  dict set options $node [list [list {} {} [dict create]]]
  foreach inst $chain {
    set master [get_property $inst ref_name]
    foreach cell $candidates {
      if {$cell eq $master} continue
      replace_cell $inst $cell
      set values [probe]
      set moves [dict create]
      dict for {scene entries} $values {
        dict for {key value} $entries {
          dict set moves $scene $key [expr {$value - [dict get $base $scene $key]}]
        }
      }
      dict lappend options $node [list $inst $cell $moves]
    }
    replace_cell $inst $master
  }
  puts "trim: [llength [dict get $options $node]] options measured for the branch of $node,\
    [expr {[clock seconds] - $started}] s"
}

# Move every branch by one common amount at each corner, so that the top's columns keep their balance with
# each other, and with it the hold of the paths between them and from the ports. For each pair of moves on a
# grid of 0.2 ps, each branch takes its option nearest that pair, and the offsets that result are predicted
# from the options' measured moves. Of the choices that bring every slice within trim_goal of its partners,
# the one whose branches spread least wins; where none does, the one with the smallest largest offset. The goal
# leaves 2 ps of the 5 ps limit to the routes of the changed nets and to the repairs that follow the trim.
set trim_goal 3.0
proc ahead {score than} {
  foreach this $score that $than {
    if {$this < $that - 1e-9} {
      return 1
    }
    if {$this > $that + 1e-9} {
      return 0
    }
  }
  return 0
}
set grid_top [expr {ceil([largest $result]) + 3}]
set best {}
for {set slow_tenths 0} {$slow_tenths <= $grid_top * 10} {incr slow_tenths 2} {
  for {set fast_tenths 0} {$fast_tenths <= $grid_top * 10} {incr fast_tenths 2} {
    set target [dict create slow [expr {$slow_tenths / 10.0}] fast [expr {$fast_tenths / 10.0}]]
    set choice [dict create]
    dict for {node branch_options} $options {
      set nearest {}
      set distance 1e9
      foreach option $branch_options {
        set moves [lindex $option 2]
        set gap [tcl::mathfunc::max {*}[lmap scene [dict keys $scenes] {
          expr {abs(([dict exists $moves $scene] ? [dict get $moves $scene $node] : 0.0) - [dict get $target $scene])}
        }]]
        if {$gap < $distance - 1e-9} {
          set distance $gap
          set nearest $option
        }
      }
      dict set choice $node $nearest
    }

    # predicted offsets and spread of the branches
    set worst 0.0
    set spread 0.0
    foreach scene [dict keys $scenes] {
      set column_moves [lmap {node option} $choice {
        set moves [lindex $option 2]
        expr {[dict exists $moves $scene] ? [dict get $moves $scene $node] : 0.0}
      }]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$column_moves] - [tcl::mathfunc::min {*}$column_moves])}]
      foreach slice $slices {
        set name [get_full_name $slice]
        set value [dict get $result $scene $name]
        dict for {node option} $choice {
          set moves [lindex $option 2]
          if {![dict exists $moves $scene]} continue
          set value [expr {$value + [dict get $moves $scene $name] - [dict get $shares $name $node] * [dict get $moves $scene $node]}]
        }
        set worst [expr {max($worst, abs($value))}]
      }
    }
    if {$worst <= $trim_goal} {
      set score [list 0 $spread $worst]
    } else {
      set score [list 1 $worst $spread]
    }
    if {![llength $best] || [ahead $score [lindex $best 0]]} {
      set best [list $score $choice]
    }
  }
}
lassign $best score choice
set predicted [expr {[lindex $score 0] ? [lindex $score 1] : [lindex $score 2]}]
set spread [expr {[lindex $score 0] ? [lindex $score 2] : [lindex $score 1]}]
puts [format "trim: largest offset %.1f ps and branches within %.1f ps of each other predicted" $predicted $spread]

# Apply the chosen options and measure the result in full.
dict for {node option} $choice {
  lassign $option inst cell moves
  if {$inst ne {}} {
    replace_cell $inst $cell
  }
}
set after [probe]
dict for {node chain} $branches {
  puts [format "trim: %s %s, column moved %+.1f ps at SS and %+.1f ps at FF" $node \
    [join [lmap inst $chain {get_property $inst ref_name}]] \
    {*}[lmap scene {slow fast} {expr {[dict get $after $scene $node] - [dict get $base $scene $node]}}]]
}
set result [exact_offsets]
report_offsets after $result

# Write the changed masters for the round that applies them to the routed database.
set channel [open $table w]
set changed 0
dict for {node chain} $branches {
  foreach inst $chain {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$master ne [dict get $start $name]} {
      puts $channel [list $name [dict get $start $name] $master]
      puts "trim: $name [dict get $start $name] to $master"
      incr changed
    }
  }
}
close $channel
puts [format "trim: %d cells changed, largest offset %.1f ps against the limit of %s ps" $changed [largest $result] \
  $limit]
if {[largest $result] > $limit} {
  puts "trim: MISS, the trim cells cannot bring every slice within $limit ps of its partners"
}
puts "trim: done in [expr {[clock seconds] - $started}] s"
