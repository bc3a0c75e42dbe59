# Top ECO onto the late kit update

# updated Liberty, extraction rules and layer RC
source flow/top/settings.tcl
source eco/eco_steps.tcl

read_kit_corners
read_db $::env(ECO_FROZEN)/final.odb
leave_crosstalk_uncured
set ::clock_tree_built 1

# constraints, read again once the banned cells are replaced
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  free_scan_enable
  set_propagated_clock [all_clocks]

  # Repair slew to 272 ps, under the kit's and the slice pins' 320 ps. Sign-off read 330 ps at a slice's scan
  # input both before and after this script repaired to 304 ps (top-eco-record-1, top-eco-record-2), and 333 ps
  # at a scan input after it repaired to 288 ps (top-eco-record-3), 16% over the script's own reading.
  set_max_transition 272 [current_design]
}
read_constraints

# wire estimates and limits
set_wire_values
use_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

eco_round
