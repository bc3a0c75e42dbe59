name,figure,value
rtu,bench_box_tests_per_kcycle,6633
rtu,bench_node_latency_max,12
rtu,cell_area_um2,7113.98
rtu,core_area_um2,203170
rtu,die_area_um2,205207
rtu,excepted_endpoints,328
rtu,exceptions,9
rtu,hold_slack_ns,0.009706
rtu,max_delays_ns,11.25
rtu,period_ns,1.25
rtu,power_mw,502.61
rtu,setup_slack_ns,0.056343
rtu,synth_cells,35118
rtu,timed_endpoints,43104
rtu,wire_length_um,771680
rtu_eco,bench_box_tests_per_kcycle,6633
rtu_eco,bench_node_latency_max,12
rtu_eco,cell_area_um2,7373.72
rtu_eco,core_area_um2,203170
rtu_eco,die_area_um2,205207
rtu_eco,excepted_endpoints,328
rtu_eco,exceptions,9
rtu_eco,hold_slack_ns,0.00986
rtu_eco,max_delays_ns,11.25
rtu_eco,period_ns,1.25
rtu_eco,power_mw,503.002
rtu_eco,setup_slack_ns,0.023653
rtu_eco,synth_cells,36873
rtu_eco,timed_endpoints,43104
rtu_eco,wire_length_um,769302
rtu_slice,bench_box_tests_per_kcycle,6633
rtu_slice,bench_node_latency_max,12
rtu_slice,cell_area_um2,8106.61
rtu_slice,core_area_um2,19636.4
rtu_slice,die_area_um2,19712.1
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,1
rtu_slice,hold_slack_ns,0.005413
rtu_slice,period_ns,1.25
rtu_slice,power_mw,61.4309
rtu_slice,setup_slack_ns,0.028093
rtu_slice,synth_cells,43932
rtu_slice,timed_endpoints,45776
rtu_slice,wire_length_um,305882
rtu_slice_eco,bench_box_tests_per_kcycle,6633
rtu_slice_eco,bench_node_latency_max,12
rtu_slice_eco,cell_area_um2,8209.41
rtu_slice_eco,core_area_um2,19636.4
rtu_slice_eco,die_area_um2,19712.1
rtu_slice_eco,excepted_endpoints,0
rtu_slice_eco,exceptions,1
rtu_slice_eco,hold_slack_ns,0.00797
rtu_slice_eco,period_ns,1.25
rtu_slice_eco,power_mw,61.4849
rtu_slice_eco,setup_slack_ns,0.018244
rtu_slice_eco,synth_cells,44679
rtu_slice_eco,timed_endpoints,45776
rtu_slice_eco,wire_length_um,307721
