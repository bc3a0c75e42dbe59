# Bad placed slice for the placed-design check

source flow/slice/settings.tcl
read_db $build_dir/stitched.odb

# Move the first ray bank onto the first list bank, so that the check must report an overlap.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set moved [lindex $banks 0]
set target [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
puts "bad: [$moved getName] moved onto [$target getName]"
write_db $build_dir/bad_placed.odb
