name,figure,value
rwp_pred,bench_cycles,25276
rwp_pred,cell_area_um2,3822.04
rwp_pred,core_area_um2,7651.58
rwp_pred,die_area_um2,8426.07
rwp_pred,excepted_endpoints,12
rwp_pred,exceptions,4
rwp_pred,hold_slack_ns,0.006022
rwp_pred,period_ns,0.8333
rwp_pred,power_mw,23.7048
rwp_pred,setup_slack_ns,0.022438
rwp_pred,synth_cells,20852
rwp_pred,timed_endpoints,20548
rwp_pred,wire_length_um,124666
rwp_pred_b0,bench_cycles,32808
rwp_pred_b0,cell_area_um2,3822.04
rwp_pred_b0,core_area_um2,7651.58
rwp_pred_b0,die_area_um2,8426.07
rwp_pred_b0,excepted_endpoints,12
rwp_pred_b0,exceptions,4
rwp_pred_b0,hold_slack_ns,0.006016
rwp_pred_b0,period_ns,0.8333
rwp_pred_b0,power_mw,23.7047
rwp_pred_b0,setup_slack_ns,0.022407
rwp_pred_b0,synth_cells,20606
rwp_pred_b0,timed_endpoints,20548
rwp_pred_b0,wire_length_um,124823
rwp_slice,bench_cycles,12700
rwp_slice,cell_area_um2,12659.3
rwp_slice,core_area_um2,32584.6
rwp_slice,die_area_um2,34180.2
rwp_slice,excepted_endpoints,22
rwp_slice,exceptions,4
rwp_slice,hold_slack_ns,0.007649
rwp_slice,period_ns,0.8333
rwp_slice,power_mw,88.4044
rwp_slice,setup_slack_ns,0.001185
rwp_slice,synth_cells,76313
rwp_slice,timed_endpoints,45832
rwp_slice,wire_length_um,812237
rwp_top,bench_cycles,1.11651e+06
rwp_top,bench_fill_cycles_per_tile,10.09
rwp_top,bench_idle_end_ns,6527
rwp_top,bench_idle_start_ns,5527
rwp_top,bench_independent_fill_cycles_per_tile,10
rwp_top,bench_independent_read_rows_per_kcycle,3953
rwp_top,bench_load_end_ns,5049
rwp_top,bench_load_start_ns,2458
rwp_top,bench_read_rows_per_kcycle,3816
rwp_top,cell_area_um2,15728.6
rwp_top,core_area_um2,213754
rwp_top,die_area_um2,217804
rwp_top,excepted_endpoints,604
rwp_top,exceptions,18
rwp_top,hold_slack_ns,0.007027
rwp_top,max_delays_ns,11.8333
rwp_top,period_ns,0.8333
rwp_top,power_mw,481.687
rwp_top,setup_slack_ns,0.017236
rwp_top,synth_cells,68539
rwp_top,timed_endpoints,74824
rwp_top,wire_length_um,1.60276e+06
rwp_top_b0,bench_cycles,1.11652e+06
rwp_top_b0,bench_fill_cycles_per_tile,10.09
rwp_top_b0,bench_idle_end_ns,6534
rwp_top_b0,bench_idle_start_ns,5533
rwp_top_b0,bench_independent_fill_cycles_per_tile,10
rwp_top_b0,bench_independent_read_rows_per_kcycle,3953
rwp_top_b0,bench_load_end_ns,5049
rwp_top_b0,bench_load_start_ns,2458
rwp_top_b0,bench_read_rows_per_kcycle,3816
rwp_top_b0,cell_area_um2,15728.6
rwp_top_b0,core_area_um2,213754
rwp_top_b0,die_area_um2,217804
rwp_top_b0,excepted_endpoints,604
rwp_top_b0,exceptions,18
rwp_top_b0,hold_slack_ns,0.007027
rwp_top_b0,max_delays_ns,11.8333
rwp_top_b0,period_ns,0.8333
rwp_top_b0,power_mw,481.692
rwp_top_b0,setup_slack_ns,0.017256
rwp_top_b0,synth_cells,68337
rwp_top_b0,timed_endpoints,74834
rwp_top_b0,wire_length_um,1.60325e+06
