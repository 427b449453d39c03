name,figure,value
plane_slice,bench_cycles,5935
plane_slice,bench_output_gbps,512
plane_slice,cell_area_um2,4056.93
plane_slice,core_area_um2,17576.7
plane_slice,die_area_um2,17600
plane_slice,excepted_endpoints,8
plane_slice,exceptions,5
plane_slice,hold_slack_ns,0.012256
plane_slice,period_ns,1
plane_slice,power_mw,39.5932
plane_slice,setup_slack_ns,0.035227
plane_slice,synth_cells,19407
plane_slice,timed_endpoints,23414
plane_slice,wire_length_um,242094
