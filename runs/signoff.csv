name,figure,value
bandaisan_mtr,bench_frame_cycles,512
bandaisan_mtr,bench_readout_cycles,1303
bandaisan_mtr,cell_area_um2,2.21994e+06
bandaisan_mtr,core_area_um2,7.44581e+06
bandaisan_mtr,die_area_um2,7.59674e+06
bandaisan_mtr,excepted_endpoints,2228
bandaisan_mtr,exceptions,10
bandaisan_mtr,hold_slack_ns,0.030328
bandaisan_mtr,max_delays_ns,48
bandaisan_mtr,period_ns,8
bandaisan_mtr,power_mw,135.197
bandaisan_mtr,setup_slack_ns,0.443946
bandaisan_mtr,synth_cells,129384
bandaisan_mtr,timed_endpoints,57134
bandaisan_mtr,wire_length_um,6.94438e+06
bandaisan_mtr_xt,bench_frame_cycles,512
bandaisan_mtr_xt,bench_readout_cycles,1303
bandaisan_mtr_xt,cell_area_um2,2.22746e+06
bandaisan_mtr_xt,core_area_um2,7.44581e+06
bandaisan_mtr_xt,die_area_um2,7.59674e+06
bandaisan_mtr_xt,excepted_endpoints,2228
bandaisan_mtr_xt,exceptions,10
bandaisan_mtr_xt,hold_slack_ns,0.0262
bandaisan_mtr_xt,max_delays_ns,48
bandaisan_mtr_xt,period_ns,8
bandaisan_mtr_xt,power_mw,135.401
bandaisan_mtr_xt,setup_slack_ns,0.443956
bandaisan_mtr_xt,synth_cells,129384
bandaisan_mtr_xt,timed_endpoints,57134
bandaisan_mtr_xt,wire_length_um,6.9496e+06
bandaisan_mtr_xt,xt_cells_added_resized_pct,0.714575
bandaisan_mtr_xt,xt_cells_moved_pct,0.00607287
