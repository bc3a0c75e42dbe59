# Traversal slice constraints

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en at the mode's value, which is 0 in functional mode and 1 while shifting.
set_case_analysis $scan_enable [get_ports scan_en]

# port drivers and loads
if {![info exists block_views]} {
  # Leave the drivers out while the block's timing views are written, because the views would count the clock driver into every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top registers every slice port beside the slice. That register and its spine wire get half the period,
# and the slice's own logic between the pin and its register the other half.
set port_budget [expr {0.5 * $clock_period}]

# The top's registers beside the slice launch every input no earlier than its clock-to-output and spine wire
# allow. In flat timing at FF of the routed unit with the top's clock balanced at both corners (run
# slice-input-delay-2, make derive-slice-input-delay, both modes), the earliest functional input over all eight
# slices came 48.9 ps after the slice's mean register clock, at tmax_slot[4] of u_slice_5, and the earliest scan
# input 13.7 ps after it, at scan_in[22] of u_slice_1. The slice assumes 45 ps and 12 ps, and flat timing holds
# the boundary.
set input_hold_delay 45
set scan_hold_delay 12

proc slice_inputs {ports {hold_delay ""}} {
  upvar outside outside port_budget port_budget input_hold_delay input_hold_delay
  if {$hold_delay eq ""} {
    set hold_delay $input_hold_delay
  }
  set_input_delay {*}$outside -max $port_budget $ports
  set_input_delay {*}$outside -min $hold_delay $ports
}

proc slice_outputs {ports} {
  upvar outside outside port_budget port_budget
  set_output_delay {*}$outside -max $port_budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# node broadcast from the spine
slice_inputs [get_ports {bcast_valid bcast_slice[*] bcast_node[*]}]

# batch load
slice_inputs [get_ports {load_valid load_close load_slot[*] load_record[*] load_tag[*]}]
slice_outputs [get_ports load_ready]

# node request and node-ready report
slice_outputs [get_ports {node_req_valid node_req_addr[*] node_ready}]
slice_inputs [get_ports node_req_ready]

# leaf work
slice_outputs [get_ports {leaf_valid leaf_data[*]}]
slice_inputs [get_ports leaf_ready]

# t-max update
slice_inputs [get_ports {tmax_valid tmax_slot[*] tmax_generation[*] tmax_tag[*] tmax_value[*]}]
slice_outputs [get_ports tmax_ready]

# configuration, pipelined reset and event pulses
slice_inputs [get_ports {cfg_slice[*] cfg_enable cfg_root_node[*] cfg_node_lead[*] rst}]
slice_outputs [get_ports stat_*]

# scan
slice_inputs [get_ports {scan_en scan_in[*]}] $scan_hold_delay
slice_outputs [get_ports scan_out[*]]
