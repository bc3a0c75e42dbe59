# Clock pin power of the registers

set power_run $::env(POWER_RUN)
set database $::env(POWER_DATABASE)
set power_name "register clock power"

proc fail {text} {
  global power_name
  puts "$power_name: FAIL, $text"
  exit 1
}

# Spares that a metal-only patch took into use count as design cells.
source [file join [file dirname [info script]] spare_record.tcl]
if {[catch {spares_in_use} used]} {
  fail $used
}
if {[llength $used]} {
  puts "$power_name: [llength $used] spares in use by $::env(SPARE_RECORD): [join $used {, }]"
}

# stop on a missing input
set parasitics $power_run/parasitics/TT.spef
set activity $power_run/activity/activity.tcl
set macro_views [glob -nocomplain $power_run/power/macro*.lib]
foreach file [list $database $parasitics $activity] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the typical views that the power run used: the kit's in the flavours mapped into, and its macro views.
# The run's own database is written for another schema, so the routed database that it was exported from
# stands in.
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(KIT_LIB_DIR)]} {
  set kit_dir $::env(KIT_LIB_DIR)
}
foreach flavour $::env(CELL_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] 0]
  }
}
foreach view $macro_views {
  read_liberty $view
}
read_db $database

read_spef $parasitics

# Set the workload's activity on every pin, as the power run took it from simulation. Its densities count
# transitions a second. Pins of equal activity are set together, because one pin a call takes hours.
set_cmd_units -time ns
namespace eval ::so {}
set pin_groups [dict create]
set port_groups [dict create]
proc ::sta::set_power_pin_activity {pin density duty} {
  dict lappend ::pin_groups [list $density $duty] $pin
}
proc ::sta::set_power_input_port_activity {port density duty} {
  dict lappend ::port_groups [list $density $duty] $port
}
source $activity
dict for {values pins} $pin_groups {
  lassign $values density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
dict for {values ports} $port_groups {
  lassign $values density duty
  set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
}
puts "$power_name: activity set on [llength [concat {*}[dict values $pin_groups]]] pins in [dict size $pin_groups] groups"

# Sum the registers as simulated, then again with every pin but the clock held at its level. Spare flops and
# clock gates (spare_*) have their clock tied low and hold no state, so they are left out of the count. A spare
# flop that the patch took into use is a register of the design.
set registers [lmap register [all_registers -cells -edge_triggered] {
  set register_name [get_full_name $register]
  expr {[string match spare_* $register_name] && $register_name ni $used ? [continue] : $register}
}]
set spare_registers [llength [lmap register $registers {
  expr {[string match spare_* [get_full_name $register]] ? 1 : [continue]}
}]]
if {![llength $registers]} {
  fail "no register found"
}
set scene [sta::cmd_scene]
proc register_power {registers scene} {
  set sum {0.0 0.0 0.0}
  foreach register $registers {
    set sum [lmap total $sum part [lrange [sta::instance_power $register $scene] 0 2] {expr {$total + $part}}]
  }
  return $sum
}
lassign [register_power $registers $scene] internal switching leakage
if {[llength $used]} {
  puts "$power_name: $spare_registers registers among the spares in use"
}
puts [format "%s: %d registers, workload %.3f mW: internal %.3f mW, switching %.3f mW, leakage %.3f mW" $power_name \
  [llength $registers] [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

set held [dict create]
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock] eq "1" || [get_property $pin direction] ni {input output}} continue
    dict lappend held [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty pins} $held {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set held [llength [concat {*}[dict values $held]]]
lassign [register_power $registers $scene] clock_internal clock_switching clock_leakage
puts [format "%s: %d data pins held, clock pins alone %.3f mW internal, %.3f mW switching" $power_name $held \
  [expr {$clock_internal * 1e3}] [expr {$clock_switching * 1e3}]]
puts [format "%s: PASS, register clock pins %.3f mW of %.3f mW in the registers" $power_name \
  [expr {$clock_internal * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
