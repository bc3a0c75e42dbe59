# Top scan flop swap

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap every plain flop outside the reset synchronizers for the scan flop of the same drive and flavour.
# SDFH has only QN, like the DFFHQN it replaces, so the chains invert. SI stays open until the chains are
# stitched after placement, so that no signal pin sits on the ground net meanwhile.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  if {[string match $scan_excluded [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $name"
  }

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set old_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $old_name]
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# count the chains that the flops need
set chains [expr {($swapped + $scan_chain_limit - 1) / $scan_chain_limit}]
puts "scan: $swapped flops swapped, at least $chains chains of at most $scan_chain_limit"

# list the flops left plain
set kept 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF} $name]} {
    continue
  }
  if {[string match $scan_excluded [$inst getName]]} {
    incr kept
  } else {
    puts "scan: [$inst getName] ($name) has no scan twin"
    incr plain
  }
}
puts "scan: $kept plain flops kept in the reset synchronizers"
if {$plain > 0} {
  error "scan: $plain flops outside the reset synchronizers stay off the chains"
}

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
