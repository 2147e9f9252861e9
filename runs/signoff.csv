name,figure,value
bandaisan_mtr,bench_frame_cycles,512
bandaisan_mtr,bench_readout_cycles,1303
bandaisan_mtr,cell_area_um2,2.2252e+06
bandaisan_mtr,core_area_um2,7.44581e+06
bandaisan_mtr,die_area_um2,7.59674e+06
bandaisan_mtr,excepted_endpoints,2234
bandaisan_mtr,exceptions,14
bandaisan_mtr,hold_slack_ns,0.02159
bandaisan_mtr,max_delays_ns,48
bandaisan_mtr,period_ns,8
bandaisan_mtr,power_mw,137.104
bandaisan_mtr,setup_slack_ns,0.378982
bandaisan_mtr,synth_cells,128765
bandaisan_mtr,timed_endpoints,56969
bandaisan_mtr,wire_length_um,6.92478e+06
bandaisan_mtr_xt,bench_frame_cycles,512
bandaisan_mtr_xt,bench_readout_cycles,1303
bandaisan_mtr_xt,cell_area_um2,2.23552e+06
bandaisan_mtr_xt,core_area_um2,7.44581e+06
bandaisan_mtr_xt,die_area_um2,7.59674e+06
bandaisan_mtr_xt,excepted_endpoints,2234
bandaisan_mtr_xt,exceptions,14
bandaisan_mtr_xt,hold_slack_ns,0.021183
bandaisan_mtr_xt,max_delays_ns,48
bandaisan_mtr_xt,period_ns,8
bandaisan_mtr_xt,power_mw,137.399
bandaisan_mtr_xt,setup_slack_ns,0.378968
bandaisan_mtr_xt,synth_cells,128765
bandaisan_mtr_xt,timed_endpoints,56969
bandaisan_mtr_xt,wire_length_um,6.93101e+06
bandaisan_mtr_xt,xt_cells_added_resized_pct,1.01012
bandaisan_mtr_xt,xt_cells_moved_pct,0.0249663
