# Slice ECO onto the late kit update

# updated Liberty, extraction rules and layer RC
source flow/slice/settings.tcl
source eco/eco_steps.tcl
set_thread_count $thread_count

read_kit_corners
read_db $::env(ECO_FROZEN)/final.odb
leave_crosstalk_uncured
set ::clock_tree_built 1

# Constraints, read again once the banned cells are replaced. The kit's cells allow 320 ps of slew, and the
# repair keeps loads under 304 ps, as power recovery does: sign-off read one driver at 320.2 ps after a
# repair that met 320 ps on the flow's extraction.
proc read_constraints {} {
  global design
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_max_transition 304 [current_design]
}
read_constraints

# wire estimates and limits
source $wire_values
use_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

eco_round
check_clock_arrival eco
