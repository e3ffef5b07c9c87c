name,figure,value
dtu_slice,bench_frame_cycles,18
dtu_slice,cell_area_um2,545138
dtu_slice,core_area_um2,1.43586e+06
dtu_slice,die_area_um2,1.48682e+06
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,4
dtu_slice,hold_slack_ns,0.052824
dtu_slice,period_ns,8.333
dtu_slice,power_mw,14.5592
dtu_slice,setup_slack_ns,0.316576
dtu_slice,synth_cells,35093
dtu_slice,timed_endpoints,23800
dtu_slice,wire_length_um,1.57735e+06
dtu_top,bench_frame_cycles,18
dtu_top,cell_area_um2,372660
dtu_top,core_area_um2,7.89981e+06
dtu_top,die_area_um2,7.89981e+06
dtu_top,excepted_endpoints,4020
dtu_top,exceptions,12
dtu_top,hold_slack_ns,0.076425
dtu_top,max_delays_ns,8.333
dtu_top,period_ns,8.333
dtu_top,power_mw,64.0981
dtu_top,setup_slack_ns,0.292398
dtu_top,synth_cells,17247
dtu_top,timed_endpoints,15164
dtu_top,wire_length_um,1.74262e+06
dtu_top_metal_trial,bench_frame_cycles,18
dtu_top_metal_trial,cell_area_um2,369410
dtu_top_metal_trial,core_area_um2,7.89981e+06
dtu_top_metal_trial,die_area_um2,7.89981e+06
dtu_top_metal_trial,excepted_endpoints,3998
dtu_top_metal_trial,exceptions,12
dtu_top_metal_trial,hold_slack_ns,0.078983
dtu_top_metal_trial,max_delays_ns,8.333
dtu_top_metal_trial,period_ns,8.333
dtu_top_metal_trial,power_mw,67.29
dtu_top_metal_trial,setup_slack_ns,0.457709
dtu_top_metal_trial,synth_cells,16820
dtu_top_metal_trial,timed_endpoints,15328
dtu_top_metal_trial,wire_length_um,1.64384e+06
