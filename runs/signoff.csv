name,figure,value
bandaisan_mtr,bench_frame_cycles,512
bandaisan_mtr,bench_readout_cycles,1051
bandaisan_mtr,cell_area_um2,2.47408e+06
bandaisan_mtr,core_area_um2,7.79551e+06
bandaisan_mtr,die_area_um2,7.95003e+06
bandaisan_mtr,excepted_endpoints,2230
bandaisan_mtr,exceptions,10
bandaisan_mtr,hold_slack_ns,0.069411
bandaisan_mtr,max_delays_ns,48
bandaisan_mtr,period_ns,8
bandaisan_mtr,power_mw,132.524
bandaisan_mtr,setup_slack_ns,0.293109
bandaisan_mtr,synth_cells,137953
bandaisan_mtr,timed_endpoints,73870
bandaisan_mtr,wire_length_um,7.03356e+06
bandaisan_mtr_xt,bench_frame_cycles,512
bandaisan_mtr_xt,bench_readout_cycles,1051
bandaisan_mtr_xt,cell_area_um2,2.47751e+06
bandaisan_mtr_xt,core_area_um2,7.79551e+06
bandaisan_mtr_xt,die_area_um2,7.95003e+06
bandaisan_mtr_xt,excepted_endpoints,2230
bandaisan_mtr_xt,exceptions,10
bandaisan_mtr_xt,hold_slack_ns,0.074383
bandaisan_mtr_xt,max_delays_ns,48
bandaisan_mtr_xt,period_ns,8
bandaisan_mtr_xt,power_mw,132.595
bandaisan_mtr_xt,setup_slack_ns,0.293171
bandaisan_mtr_xt,synth_cells,137953
bandaisan_mtr_xt,timed_endpoints,73870
bandaisan_mtr_xt,wire_length_um,7.03816e+06
bandaisan_mtr_xt,xt_cells_added_resized_pct,0.327033
bandaisan_mtr_xt,xt_cells_moved_pct,0
