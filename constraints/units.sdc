# Unit clocks for the cell count

# Each unit is synthesized alone against its level's clocks, with the level's port drivers and loads.
if {[llength [get_ports -quiet clk]]} {
  create_clock -name clk -period 1250 [get_ports clk]
  set_clock_uncertainty -setup 38 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]
}
if {[llength [get_ports -quiet reg_clk]]} {
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_clock_uncertainty -setup 300 [get_clocks reg_clk]
  set_clock_uncertainty -hold 10 [get_clocks reg_clk]
}
if {[llength [get_ports -quiet scan_en]]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Give the unit's ports half the period, as the slice's ports get, so that paths through them are timed.
set clock [expr {[llength [get_ports -quiet clk]] ? "clk" : "reg_clk"}]
set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
set data_inputs [all_inputs -no_clocks]
set_input_delay $budget -clock $clock $data_inputs
set_output_delay $budget -clock $clock [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]
