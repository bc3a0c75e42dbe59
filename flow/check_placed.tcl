# Placed-design checks for CI

# The level comes from the environment: CHECK_LEVEL is slice or top.
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# read the placed design
read_kit_timing SS
if {![info exists platform]} {
  set platform $platform_dir
}
# The slice is checked once its chains are stitched, because until then the scan inputs are tied to the ground
# net, which the grid check counts as cut-off pieces of VSS.
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
puts "check: $level, $stage database"
read_db $build_dir/$stage.odb

# read each mode's constraints and list unconstrained endpoints
# Names that match nothing are warned of while the constraints are read; the make target fails on those lines.
source $platform/setRC.tcl
set unconstrained_by_mode {}
foreach mode {func shift} {
  puts "check: reading $mode constraints"
  read_sdc constraints/$design.$mode.sdc
  set report [file join $build_dir check_placed.$mode.txt]
  check_setup -verbose -unconstrained_endpoints > $report
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  dict set unconstrained_by_mode $mode $names
  puts "check: $mode: [llength $names] endpoints untimed in this mode"
}

# An endpoint must be timed in some mode. Scan enables are held in every mode by case analysis, and scan
# outputs stay tied low until the chains are stitched. Spare flops and clock gates (spare_*) have their clock
# tied low until a metal change takes one into use, so their pins are untimed by design.
set func_names [dict get $unconstrained_by_mode func]
set unconstrained 0
foreach name [dict get $unconstrained_by_mode shift] {
  if {$name ni $func_names} {
    continue
  }
  if {[regexp {/SE$} $name] || [string match spare_* $name] || ([regexp {^scan_out\[} $name] && $level eq "slice" && ![file exists $build_dir/stitched.odb])} {
    continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    puts "check: unconstrained endpoint $name"
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained endpoints are timed in no mode"
} else {
  puts "check: every endpoint is timed in some mode"
}

# check that every macro is placed inside the core, on the grid and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    fail "macro $name is not placed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$x0 % $grid != 0 || $y0 % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "check: [llength $boxes] macros placed, inside the core, on the grid and apart"

# check the standard-cell placement
if {[catch {check_placement} message]} {
  fail "illegal placement: $message"
} else {
  puts "check: placement is legal"
}

# check that every supply pin reaches its net's grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    puts "check: supply $net is connected"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placed design passes"
