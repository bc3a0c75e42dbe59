# Traversal unit top constraints

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Hold scan_en at the mode's value, which is 0 in functional mode and 1 while shifting.
set_case_analysis $scan_enable [get_ports scan_en]

# port drivers and loads
if {![info exists block_views]} {
  # Leave the drivers out while timing views are written, because the views would count the clock driver into every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register port crossing
# The four-phase handshake crosses as a level through two-flop synchronizers, and the address and data it qualifies
# are held until the acknowledge returns. Bound every path between the clocks to one core period, so that the held
# words settle before the synchronized request is seen, and drop hold, which has no meaning between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n and reg_rst_n assert the reset synchronizers at any time and are released through them. Bound the wire
# to the synchronizers to one period of their clock, and drop hold, which an asynchronous edge does not have.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

proc port_budget {outside budget inputs outputs} {
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# ray input
port_budget $core_outside $ray_budget [get_ports {ray_in_valid ray_in_data[*] ray_in_tag[*]}] [get_ports ray_in_ready]

# node request
port_budget $core_outside $node_request_budget [get_ports node_req_ready] [get_ports {node_req_valid node_req_addr[*]}]

# node response
port_budget $core_outside $node_response_budget [get_ports {node_rsp_valid node_rsp_data[*]}] [get_ports node_rsp_ready]

# leaf work
port_budget $core_outside $leaf_budget [get_ports leaf_ready] [get_ports {leaf_valid leaf_data[*]}]

# t-max update
port_budget $core_outside $tmax_budget [get_ports {tmax_valid tmax_data[*]}] [get_ports tmax_ready]

# register port
port_budget $register_outside $register_budget [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}] [get_ports {csr_ack csr_rdata[*]}]

# scan
# The top's last own chain (25) holds the register clock's flops, so its two ports count from reg_clk. The
# other 281 chains, the slices' included, count from clk.
set register_chain 25
set scan_chains 282
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $register_chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
port_budget $core_outside $scan_budget [get_ports $core_scan_inputs] [get_ports $core_scan_outputs]
port_budget $register_outside $register_scan_budget [get_ports "scan_in\[$register_chain\]"] [get_ports "scan_out\[$register_chain\]"]
