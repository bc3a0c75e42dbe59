name,figure,value
rtu,bench_box_tests_per_kcycle,6794
rtu,bench_node_latency_max,12
rtu,bench_span_internal_extra,1
rtu,bench_span_leaf_extra,1
rtu,cell_area_um2,7047.32
rtu,core_area_um2,194110
rtu,die_area_um2,196103
rtu,excepted_endpoints,336
rtu,exceptions,9
rtu,hold_slack_ns,0.00896
rtu,max_delays_ns,11.25
rtu,period_ns,1.25
rtu,power_mw,467.894
rtu,setup_slack_ns,0.054237
rtu,synth_cells,33552
rtu,timed_endpoints,43266
rtu,wire_length_um,767665
rtu_eco,bench_box_tests_per_kcycle,6794
rtu_eco,bench_node_latency_max,12
rtu_eco,bench_span_internal_extra,1
rtu_eco,bench_span_leaf_extra,1
rtu_eco,cell_area_um2,7235.16
rtu_eco,core_area_um2,194110
rtu_eco,die_area_um2,196103
rtu_eco,excepted_endpoints,336
rtu_eco,exceptions,9
rtu_eco,hold_slack_ns,0.009797
rtu_eco,max_delays_ns,11.25
rtu_eco,period_ns,1.25
rtu_eco,power_mw,468.403
rtu_eco,setup_slack_ns,0.040589
rtu_eco,synth_cells,34630
rtu_eco,timed_endpoints,43266
rtu_eco,wire_length_um,777810
rtu_eco_fix,bench_box_tests_per_kcycle,6633
rtu_eco_fix,bench_node_latency_max,12
rtu_eco_fix,cell_area_um2,7119.01
rtu_eco_fix,core_area_um2,194110
rtu_eco_fix,die_area_um2,196103
rtu_eco_fix,excepted_endpoints,328
rtu_eco_fix,exceptions,9
rtu_eco_fix,hold_slack_ns,0.011885
rtu_eco_fix,max_delays_ns,11.25
rtu_eco_fix,period_ns,1.25
rtu_eco_fix,power_mw,467.086
rtu_eco_fix,setup_slack_ns,0.040504
rtu_eco_fix,synth_cells,34543
rtu_eco_fix,timed_endpoints,43258
rtu_eco_fix,wire_length_um,780673
rtu_slice,bench_box_tests_per_kcycle,6794
rtu_slice,bench_node_latency_max,12
rtu_slice,bench_span_internal_extra,1
rtu_slice,bench_span_leaf_extra,1
rtu_slice,cell_area_um2,7570.2
rtu_slice,core_area_um2,18887
rtu_slice,die_area_um2,18961.2
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,1
rtu_slice,hold_slack_ns,0.007011
rtu_slice,period_ns,1.25
rtu_slice,power_mw,57.5597
rtu_slice,setup_slack_ns,0.021235
rtu_slice,synth_cells,38924
rtu_slice,timed_endpoints,46352
rtu_slice,wire_length_um,380861
rtu_slice_eco,bench_box_tests_per_kcycle,6794
rtu_slice_eco,bench_node_latency_max,12
rtu_slice_eco,bench_span_internal_extra,1
rtu_slice_eco,bench_span_leaf_extra,1
rtu_slice_eco,cell_area_um2,7636.8
rtu_slice_eco,core_area_um2,18887
rtu_slice_eco,die_area_um2,18961.2
rtu_slice_eco,excepted_endpoints,0
rtu_slice_eco,exceptions,1
rtu_slice_eco,hold_slack_ns,0.008354
rtu_slice_eco,period_ns,1.25
rtu_slice_eco,power_mw,57.6102
rtu_slice_eco,setup_slack_ns,0.01559
rtu_slice_eco,synth_cells,39683
rtu_slice_eco,timed_endpoints,46352
rtu_slice_eco,wire_length_um,382051
