# Top clock trim against the slices, on sign-off's parasitics
#
# The route stage balances each register branch against the slices on the flow's own extraction. Sign-off's
# extraction of the same layout reads the slices of one half of the H later against their partner top
# registers than those of the other half, and the partners of every slice lie on several columns. This step
# times the layout flat, with sign-off's parasitics of both levels, and resizes the trunk cells below the
# split and each branch's trim buffers and tap until every slice stands within trim_goal of its partners at SS
# and FF. It writes the changed masters, which the round applies to the routed database.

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

# The trunk cells that feed some slices and not others: each column node and the buffers above it, up to the
# last one that the columns share. Resized, they move a column's slices and its register branch together, and
# the branch's own cells can then take its registers back. These are the only cells that can move the west
# slices against the east ones, whose partners lie on several columns.
proc input_driver {inst} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver eq {}} {
    return {}
  }
  get_cells -of_objects $driver
}
set ancestry [dict create]
dict for {node column_slices} $column_nodes {
  set line {}
  set inst [get_cells -of_objects [get_pins $node]]
  while {$inst ne {} && [string match BUF* [get_property $inst ref_name]]} {
    lappend line [get_full_name $inst]
    set inst [input_driver $inst]
  }
  dict set ancestry $node $line
}
set trunk_cells {}
dict for {node line} $ancestry {
  foreach name $line {
    set shared 1
    dict for {other other_line} $ancestry {
      if {$name ni $other_line} {
        set shared 0
      }
    }
    if {!$shared && $name ni $trunk_cells} {
      lappend trunk_cells $name
    }
  }
}
if {![llength $trunk_cells]} {
  error "trim: no trunk cell that feeds some slices and not others"
}
puts "trim: trunk cells [join [lmap name $trunk_cells {format %s=%s $name [get_property [get_cells $name] ref_name]}]]"

# The share of each slice's partners on each column, a sample of each column's registers, every one up to 100
# and evenly spread beyond, and a sample of each slice's registers, up to 40. A sample's mean arrival stands
# for its column's or its slice's.
proc spread_sample {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set kept {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend kept [lindex $pins $index]
  }
  return $kept
}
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
  puts "trim: $name partners [llength [dict get $partners $name]], by column\
    [join [lmap {node share} [dict get $shares $name] {format %.2f $share}]]"
}
set samples [dict create]
dict for {cell entry} $register_column {
  dict lappend samples [lindex $entry 0] [lindex $entry 1]
}
dict for {node pins} $samples {
  dict set samples $node [spread_sample $pins 100]
}
foreach slice $slices {
  set name [get_full_name $slice]
  dict set samples $name [spread_sample [dict get $slice_registers $name] 40]
}

# Arrivals that a trim change moves: the mean of each sample, columns and slices, at both corners.
proc probe {} {
  global samples scenes
  set values [dict create]
  foreach scene [dict keys $scenes] {
    dict for {key pins} $samples {
      dict set values $scene $key [mean [lmap pin $pins {arrival $pin $scene}]]
    }
  }
  return $values
}

proc difference {after before} {
  set moves [dict create]
  dict for {scene entries} $after {
    dict for {key value} $entries {
      dict set moves $scene $key [expr {$value - [dict get $before $scene $key]}]
    }
  }
  return $moves
}

# Candidate masters: every buffer of the flavours that the trim cells use, less those that the kit update bans.
# The trunk cells drive two slices and a branch over long wires, so they keep a drive of 8 or more.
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
set trunk_candidates [lmap name $candidates {
  if {![regexp {^BUFx(\d+)} $name -> drive] || $drive < 8} continue
  set name
}]
puts "trim: [llength $candidates] candidate masters, [join $candidates]"
puts "trim: [llength $trunk_candidates] for the trunk cells"
set knobs [dict create]
foreach name $trunk_cells {
  dict set knobs $name $trunk_candidates
}
dict for {node chain} $branches {
  foreach inst $chain {
    dict set knobs [get_full_name $inst] $candidates
  }
}
set start [dict create]
foreach name [dict keys $knobs] {
  dict set start $name [get_property [get_cells $name] ref_name]
}

# Predicted offsets and column arrivals of a choice: a dict of cell and option, whose measured moves add up.
# A slice moves by its own sample's move, less its partners' moves by their share on each column.
proc predict {choice} {
  global now now_offsets options scenes slices shares branches
  set offsets [dict create]
  set columns [dict create]
  foreach scene [dict keys $scenes] {
    set total [dict create]
    dict for {name index} $choice {
      set moves [lindex [dict get $options $name] $index 1]
      if {![dict exists $moves $scene]} continue
      dict for {key value} [dict get $moves $scene] {
        set sum [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
        dict set total $key [expr {$sum + $value}]
      }
    }
    dict for {node chain} $branches {
      dict set columns $scene $node [expr {[dict get $now $scene $node] + \
        ([dict exists $total $node] ? [dict get $total $node] : 0.0)}]
    }
    foreach slice $slices {
      set name [get_full_name $slice]
      set value [expr {[dict get $now_offsets $scene $name] + ([dict exists $total $name] ? [dict get $total $name] : 0.0)}]
      dict for {node chain} $branches {
        if {[dict exists $total $node]} {
          set value [expr {$value - [dict get $shares $name $node] * [dict get $total $node]}]
        }
      }
      dict set offsets $scene $name $value
    }
  }
  list $offsets $columns
}

# The score of offsets and column arrivals, smaller first: each slice within trim_goal of its partners at both
# corners, then the top's columns within column_window of each other at each corner, which keeps the hold of
# the paths between them and from the ports, then the largest offset and the column spread. Above the goal,
# the largest offset comes first; a choice that spreads the columns beyond the window only wins when nothing
# else comes as near, and none may spread them beyond column_limit.
proc column_spread {columns} {
  tcl::mathfunc::max {*}[lmap scene [dict keys $columns] {
    set values [dict values [dict get $columns $scene]]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
  }]
}
proc score {offsets columns} {
  global trim_goal column_window column_limit
  set worst [largest $offsets]
  set spread [column_spread $columns]
  list [expr {$spread > $column_limit}] [expr {$worst > $trim_goal ? $worst : $trim_goal}] \
    [expr {$spread > $column_window ? $spread : $column_window}] $worst $spread
}

# the columns' entries of probed values
proc column_values {values} {
  global branches
  dict map {scene entries} $values {
    dict filter $entries script {key value} {dict exists $branches $key}
  }
}
proc ahead {score than} {
  foreach this $score that $than {
    if {$this < $that - 0.05} {
      return 1
    }
    if {$this > $that + 0.05} {
      return 0
    }
  }
  return 0
}

# The goal leaves 3 ps of the 5 ps limit to the routes of the changed nets and to the repairs that follow the
# trim.
set trim_goal 2.0
set column_window 4.0

# Measure each option at the present masters, one change at a time: every candidate master on each trunk cell,
# trim buffer and tap.
proc measure_options {} {
  global knobs options started
  set base [probe]
  set options [dict create]
  dict for {name masters} $knobs {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    dict set options $name [list [list $master [dict create]]]
    foreach cell $masters {
      if {$cell eq $master} continue
      replace_cell $inst $cell
      dict lappend options $name [list $cell [difference [probe] $base]]
    }
    replace_cell $inst $master
  }
  puts "trim: [tcl::mathop::+ {*}[lmap {name list} $options {llength $list}]] options measured,\
    [expr {[clock seconds] - $started}] s"
}

# Choose on the measured moves, which are taken to add up. Each option is a vector of what it moves: each
# slice's offset at each corner, its own sample's move less its partners' moves by their share on each
# column, and each column's arrival at each corner. A choice holds one option a cell, and its vector is the
# sum. Annealing searches the choices of at most limit changed cells from the present masters, with a fixed
# seed so that a run repeats. Its cost weighs the score's terms in order, and each changed cell a little.
# Return the changed cells, trunk cells first, as cell and option index.
proc choose {limit} {
  global options scenes slices shares branches now now_offsets trim_goal column_window column_limit trunk_cells
  set names [dict keys $options]
  set vectors [dict create]
  set base {}
  foreach scene [dict keys $scenes] {
    foreach slice $slices {
      lappend base [dict get $now_offsets $scene [get_full_name $slice]]
    }
    foreach node [dict keys $branches] {
      lappend base [dict get $now $scene $node]
    }
  }
  foreach name $names {
    set list {}
    foreach option [dict get $options $name] {
      set moves [lindex $option 1]
      set vector {}
      foreach scene [dict keys $scenes] {
        foreach slice $slices {
          set slice_name [get_full_name $slice]
          if {![dict exists $moves $scene]} {
            lappend vector 0.0
            continue
          }
          set value [dict get $moves $scene $slice_name]
          foreach node [dict keys $branches] {
            set value [expr {$value - [dict get $shares $slice_name $node] * [dict get $moves $scene $node]}]
          }
          lappend vector $value
        }
        foreach node [dict keys $branches] {
          lappend vector [expr {[dict exists $moves $scene] ? [dict get $moves $scene $node] : 0.0}]
        }
      }
      lappend list $vector
    }
    dict set vectors $name $list
  }
  set slice_count [llength $slices]
  set node_count [dict size $branches]
  proc vector_cost {vector changed} [string map [list @S $slice_count @N $node_count @G $trim_goal @W $column_window     @L $column_limit] {
    set worst 0.0
    set spread 0.0
    foreach scene {0 1} {
      set at [expr {$scene * (@S + @N)}]
      foreach value [lrange $vector $at [expr {$at + @S - 1}]] {
        set worst [expr {max($worst, abs($value))}]
      }
      set columns [lrange $vector [expr {$at + @S}] [expr {$at + @S + @N - 1}]]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns])}]
    }
    expr {1000.0 * max($spread - @L, 0) + 10.0 * max($worst, @G) + 3.0 * max($spread - @W, 0) + $worst       + 0.1 * $spread + 0.2 * $changed}
  }]

  # annealing from the present masters, three times, keeping the best choice seen
  expr {srand(1)}
  set state [lrepeat [llength $names] 0]
  set vector $base
  set best_state $state
  set best_cost [vector_cost $vector 0]
  foreach run {1 2 3} {
    set state [lrepeat [llength $names] 0]
    set vector $base
    set changed 0
    set cost [vector_cost $vector 0]
    set temperature 3.0
    set steps 60000
    set cooling [expr {pow(0.005 / $temperature, 1.0 / $steps)}]
    for {set step 0} {$step < $steps} {incr step} {
      set cell [expr {int(rand() * [llength $names])}]
      set list [dict get $vectors [lindex $names $cell]]
      set old [lindex $state $cell]
      set new [expr {int(rand() * [llength $list])}]
      if {$new == $old} continue
      set trial [lmap value $vector before [lindex $list $old] after [lindex $list $new] {
        expr {$value - $before + $after}
      }]
      set trial_changed [expr {$changed + ($new != 0) - ($old != 0)}]
      if {$trial_changed > $limit} continue
      set trial_cost [vector_cost $trial $trial_changed]
      if {$trial_cost <= $cost || rand() < exp(($cost - $trial_cost) / $temperature)} {
        lset state $cell $new
        set vector $trial
        set changed $trial_changed
        set cost $trial_cost
        if {$cost < $best_cost - 1e-9} {
          set best_cost $cost
          set best_state $state
        }
      }
      set temperature [expr {$temperature * $cooling}]
    }
  }
  set steps {}
  foreach first {1 0} {
    foreach name $names index $best_state {
      if {$index != 0 && ($name in $trunk_cells) == $first} {
        lappend steps [list $name $index]
      }
    }
  }
  return $steps
}

proc apply_steps {steps} {
  global options
  foreach step $steps {
    lassign $step name index
    replace_cell [get_cells $name] [lindex [dict get $options $name] $index 0]
  }
}

proc masters_now {} {
  global knobs
  set masters [dict create]
  foreach name [dict keys $knobs] {
    dict set masters $name [get_property [get_cells $name] ref_name]
  }
  return $masters
}

proc restore {masters} {
  dict for {name master} $masters {
    if {[get_property [get_cells $name] ref_name] ne $master} {
      replace_cell [get_cells $name] $master
    }
  }
}

# The largest clock slew at SS over the sampled registers of the top and the slices, late and rising
proc sample_slew {} {
  global samples
  set largest 0.0
  dict for {key pins} $samples {
    foreach pin $pins {
      with_output_to_variable text {report_slews -scenes slow -digits 3 $pin}
      if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "trim: no slew at [get_full_name $pin]"
      }
      set largest [expr {max($largest, $slew)}]
    }
  }
  return $largest
}

# Trim in rounds. Each round measures the options at the present masters, chooses on their predicted sum and
# measures the choice in full. The moves do not add up exactly where several cells on one path change, since
# a cell's slew reaches every cell below it. A choice that measures no better than the present masters is
# chosen again with at most half as many changed cells, and the round ends the trim where not even one change
# gains. Each round starts from what the last one measured.
set result [exact_offsets]
report_offsets before $result
set now [probe]
set now_offsets $result
set slew_before [sample_slew]
set column_limit [expr {max(2 * $column_window, [column_spread [column_values $now]])}]
set now_score [score $result [column_values $now]]
puts [format "trim: before, largest offset %.1f ps, columns within %.1f ps of each other, limit %.1f ps" \
  {*}[lrange $now_score 3 4] $column_limit]
set trim_rounds 4
for {set round 1} {$round <= $trim_rounds} {incr round} {
  if {[lindex $now_score 3] <= $trim_goal && [lindex $now_score 4] <= $column_window} {
    break
  }
  measure_options
  set kept [masters_now]
  set gained 0
  set change_limit [dict size $knobs]
  while {$change_limit >= 1} {
    set steps [choose $change_limit]
    if {![llength $steps]} {
      break
    }
    lassign [predict [concat {*}$steps]] predicted_offsets predicted_columns
    set predicted [score $predicted_offsets $predicted_columns]
    apply_steps $steps
    set trial [exact_offsets]
    set trial_probe [probe]
    set trial_score [score $trial [column_values $trial_probe]]
    puts [format "trim: round %d, %d changes, largest offset %.1f ps predicted and %.1f ps measured, columns within\
      %.1f ps predicted and %.1f ps measured" $round [llength $steps] [lindex $predicted 3] [lindex $trial_score 3] \
      [lindex $predicted 4] [lindex $trial_score 4]]
    if {[ahead $trial_score $now_score]} {
      set now $trial_probe
      set now_offsets $trial
      set now_score $trial_score
      set gained 1
      break
    }
    restore $kept
    set change_limit [expr {[llength $steps] / 2}]
  }
  report_offsets "round $round" $now_offsets
  if {!$gained} {
    puts "trim: round $round gained nothing, the trim ends"
    break
  }
}
set result $now_offsets

# Report each column's move and the changed cells, and write the changed masters for the round that applies
# them to the routed database.
dict for {node chain} $branches {
  puts [format "trim: %s column at %.1f ps at SS and %.1f ps at FF" $node \
    [dict get $now slow $node] [dict get $now fast $node]]
}
report_offsets after $result
puts [format "trim: largest clock slew at SS over the sampled registers %.1f ps before the trim and %.1f ps after it" \
  $slew_before [sample_slew]]
set channel [open $table w]
set changed 0
dict for {name master} [masters_now] {
  if {$master ne [dict get $start $name]} {
    puts $channel [list $name [dict get $start $name] $master]
    puts "trim: $name [dict get $start $name] to $master"
    incr changed
  }
}
close $channel
puts [format "trim: %d cells changed, largest offset %.1f ps against the limit of %s ps, columns within %.1f ps" \
  $changed [largest $result] $limit [lindex $now_score 4]]
if {[largest $result] > $limit} {
  puts "trim: MISS, the trim cells cannot bring every slice within $limit ps of its partners"
}
puts "trim: done in [expr {[clock seconds] - $started}] s"
