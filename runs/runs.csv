run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
slice-synth-1,rtu_slice,synthesis,23,,,,,10867,56.0,44955
slice-place-1,rtu_slice,placement,71.0,0.0,,,,12124,62,
slice-place-2,rtu_slice,placement,-54.2,-77205.8,,,,12204,62,
slice-place-3,rtu_slice,placement,74.2,0.0,,0,,12105,62,47159
slice-place-4,rtu_slice,placement,49.0,0.0,,0,,12144,62,46655
top-synth-1,rtu,synthesis,5,,,,,5045,,35181
slice-place-5,rtu_slice,placement,45.3,0.0,,0,,12144,62,46655
slice-place-6,rtu_slice,placement,78.1,0.0,,0,,12180,62,46628
