# Netlist of a placed block

read_db $::env(NETLIST_DB)

# Leave out cells without signal pins (taps, end caps, fill and decaps), which carry no logic.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
  }
}
puts "netlist: left out [join $physical {, }]"

# Write the logic alone. Inputs tied to a supply net are written as constants.
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "netlist: $::env(NETLIST_VERILOG) written"
