name,figure,value
dtu_slice,bench_frame_cycles,18
dtu_slice,cell_area_um2,543444
dtu_slice,core_area_um2,1.43586e+06
dtu_slice,die_area_um2,1.48682e+06
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,4
dtu_slice,hold_slack_ns,0.061737
dtu_slice,period_ns,8.333
dtu_slice,power_mw,19.9814
dtu_slice,setup_slack_ns,0.21905
dtu_slice,synth_cells,35454
dtu_slice,timed_endpoints,23714
dtu_slice,wire_length_um,1.54665e+06
dtu_top,bench_frame_cycles,18
dtu_top,cell_area_um2,372611
dtu_top,core_area_um2,7.89981e+06
dtu_top,die_area_um2,7.89981e+06
dtu_top,excepted_endpoints,4000
dtu_top,exceptions,12
dtu_top,hold_slack_ns,0.07273
dtu_top,max_delays_ns,8.333
dtu_top,period_ns,8.333
dtu_top,power_mw,88.7594
dtu_top,setup_slack_ns,0.34818
dtu_top,synth_cells,16851
dtu_top,timed_endpoints,15308
dtu_top,wire_length_um,1.71019e+06
dtu_top_metal_trial,bench_frame_cycles,18
dtu_top_metal_trial,cell_area_um2,372611
dtu_top_metal_trial,core_area_um2,7.89981e+06
dtu_top_metal_trial,die_area_um2,7.89981e+06
dtu_top_metal_trial,excepted_endpoints,4000
dtu_top_metal_trial,exceptions,12
dtu_top_metal_trial,hold_slack_ns,0.072679
dtu_top_metal_trial,max_delays_ns,8.333
dtu_top_metal_trial,period_ns,8.333
dtu_top_metal_trial,power_mw,88.7592
dtu_top_metal_trial,setup_slack_ns,0.347508
dtu_top_metal_trial,synth_cells,16861
dtu_top_metal_trial,timed_endpoints,15308
dtu_top_metal_trial,wire_length_um,1.71054e+06
