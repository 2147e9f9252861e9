name,figure,value
bandaisan_mtr,bench_frame_cycles,512
bandaisan_mtr,bench_readout_cycles,1303
bandaisan_mtr,cell_area_um2,2.35568e+06
bandaisan_mtr,core_area_um2,7.65188e+06
bandaisan_mtr,die_area_um2,7.80486e+06
bandaisan_mtr,excepted_endpoints,2228
bandaisan_mtr,exceptions,10
bandaisan_mtr,hold_slack_ns,0.040276
bandaisan_mtr,max_delays_ns,48
bandaisan_mtr,period_ns,8
bandaisan_mtr,power_mw,133.733
bandaisan_mtr,setup_slack_ns,0.544644
bandaisan_mtr,synth_cells,131497
bandaisan_mtr,timed_endpoints,70998
bandaisan_mtr,wire_length_um,6.88439e+06
bandaisan_mtr_xt,bench_frame_cycles,512
bandaisan_mtr_xt,bench_readout_cycles,1303
bandaisan_mtr_xt,cell_area_um2,2.36029e+06
bandaisan_mtr_xt,core_area_um2,7.65188e+06
bandaisan_mtr_xt,die_area_um2,7.80486e+06
bandaisan_mtr_xt,excepted_endpoints,2228
bandaisan_mtr_xt,exceptions,10
bandaisan_mtr_xt,hold_slack_ns,0.05474
bandaisan_mtr_xt,max_delays_ns,48
bandaisan_mtr_xt,period_ns,8
bandaisan_mtr_xt,power_mw,133.845
bandaisan_mtr_xt,setup_slack_ns,0.544648
bandaisan_mtr_xt,synth_cells,131497
bandaisan_mtr_xt,timed_endpoints,70998
bandaisan_mtr_xt,wire_length_um,6.89141e+06
bandaisan_mtr_xt,xt_cells_added_resized_pct,0.468987
bandaisan_mtr_xt,xt_cells_moved_pct,0.00391366
