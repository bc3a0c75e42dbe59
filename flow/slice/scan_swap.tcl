# Slice scan flop swap

source flow/slice/settings.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set ground [$block findNet VSS]

# Swap every plain flop for the scan flop of the same drive and flavour. SDFH has only QN, like the DFFHQN it
# replaces, so the chains invert. SI is tied to ground until the chains are stitched after global placement.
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
  [$scan_flop findITerm SI] connect $ground
  incr swapped
}
global_connect

# Count the chains that the flops need.
set chain_length 350
set chains [expr {($swapped + $chain_length - 1) / $chain_length}]
puts "scan: $swapped flops swapped, $chains chains of at most $chain_length"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  puts "scan: $plain flops have no scan twin"
}

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
