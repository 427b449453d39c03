name,figure,value
plane_slice,bench_cycles,5935
plane_slice,bench_output_gbps,512
plane_slice,cell_area_um2,4973.18
plane_slice,core_area_um2,19107.7
plane_slice,die_area_um2,19126.8
plane_slice,excepted_endpoints,8
plane_slice,exceptions,5
plane_slice,hold_slack_ns,0.00505
plane_slice,period_ns,1
plane_slice,power_mw,41.8669
plane_slice,setup_slack_ns,0.032008
plane_slice,synth_cells,27359
plane_slice,timed_endpoints,26200
plane_slice,wire_length_um,390921
resequencer,bench_cycles,5935
resequencer,bench_output_gbps,512
resequencer,cell_area_um2,8342.85
resequencer,core_area_um2,313000
resequencer,die_area_um2,314280
resequencer,excepted_endpoints,884
resequencer,exceptions,22
resequencer,hold_slack_ns,0.021776
resequencer,max_delays_ns,1
resequencer,multicycles,3
resequencer,period_ns,1
resequencer,power_mw,339.705
resequencer,setup_slack_ns,0.034732
resequencer,synth_cells,41183
resequencer,timed_endpoints,35316
resequencer,wire_length_um,1.62149e+06
