# Reset synchronizer fan-out check

# Each reset synchronizer's output asserts asynchronously, so it may feed only the D pins of the two
# ordinary flops that make its assertion synchronous. Anything else it reaches could change a port output
# between clock edges.
# Read the kit's cells only, so that the check runs on the synthesized top before any slice view exists. The
# slices stay unlinked black boxes, which the synchronizers never feed.
source flow/top/settings.tcl
foreach flavour $cell_flavours {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set netlist build/synth/rtu.v
if {[info exists ::env(CHECK_NETLIST)]} {
  set netlist $::env(CHECK_NETLIST)
}
read_verilog $netlist
link_design rtu

set failures 0
set checked 0
foreach inst [get_cells -filter "ref_name =~ DFFASR*"] {
  set name [get_full_name $inst]
  if {![regexp {rst_sync_n} $name]} {
    continue
  }
  incr checked
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set flops 0
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set pin [get_property $load lib_pin_name]
    if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
      incr flops
      puts "reset: [get_full_name $load] is a flop's D pin"
    } else {
      puts "reset: FAIL $name reaches [get_full_name $load] ($master)"
      incr failures
    }
  }
  if {$flops != 1} {
    puts "reset: FAIL $name feeds $flops flops, where one ordinary flop must follow it"
    incr failures
  }
}
if {$checked != 2} {
  puts "reset: FAIL found $checked synchronizer outputs, where the top has two"
  incr failures
}
if {$failures > 0} {
  puts "reset: FAIL, $failures faults"
  exit 1
}
puts "reset: PASS, $checked synchronizer outputs feed only their pipeline flops"
