name,figure,value
rwp_pred,bench_cycles,7876
rwp_pred,bench_fill_cycles_per_tile,9.8
rwp_pred,bench_idle_end_ns,6527
rwp_pred,bench_idle_start_ns,5527
rwp_pred,bench_independent_fill_cycles_per_tile,10
rwp_pred,bench_independent_read_rows_per_kcycle,3953
rwp_pred,bench_load_end_ns,5065
rwp_pred,bench_load_start_ns,2458
rwp_pred,bench_read_rows_per_kcycle,3963
rwp_pred,cell_area_um2,3735.57
rwp_pred,core_area_um2,7842.87
rwp_pred,die_area_um2,8626.69
rwp_pred,excepted_endpoints,12
rwp_pred,exceptions,4
rwp_pred,hold_slack_ns,0.005794
rwp_pred,period_ns,0.8333
rwp_pred,power_mw,22.0775
rwp_pred,setup_slack_ns,0.020651
rwp_pred,synth_cells,20167
rwp_pred,timed_endpoints,20444
rwp_pred,wire_length_um,121021
rwp_slice,bench_cycles,7876
rwp_slice,bench_fill_cycles_per_tile,9.8
rwp_slice,bench_idle_end_ns,6527
rwp_slice,bench_idle_start_ns,5527
rwp_slice,bench_independent_fill_cycles_per_tile,10
rwp_slice,bench_independent_read_rows_per_kcycle,3953
rwp_slice,bench_load_end_ns,5065
rwp_slice,bench_load_start_ns,2458
rwp_slice,bench_read_rows_per_kcycle,3963
rwp_slice,cell_area_um2,12416
rwp_slice,core_area_um2,33489.7
rwp_slice,die_area_um2,35104
rwp_slice,excepted_endpoints,22
rwp_slice,exceptions,4
rwp_slice,hold_slack_ns,-0.001148
rwp_slice,period_ns,0.8333
rwp_slice,power_mw,81.7405
rwp_slice,setup_slack_ns,0.007781
rwp_slice,synth_cells,76313
rwp_slice,timed_endpoints,45928
rwp_slice,wire_length_um,774097
rwp_top,bench_cycles,7876
rwp_top,bench_fill_cycles_per_tile,9.8
rwp_top,bench_idle_end_ns,6527
rwp_top,bench_idle_start_ns,5527
rwp_top,bench_independent_fill_cycles_per_tile,10
rwp_top,bench_independent_read_rows_per_kcycle,3953
rwp_top,bench_load_end_ns,5065
rwp_top,bench_load_start_ns,2458
rwp_top,bench_read_rows_per_kcycle,3963
rwp_top,cell_area_um2,15669.7
rwp_top,core_area_um2,218327
rwp_top,die_area_um2,222414
rwp_top,excepted_endpoints,968
rwp_top,exceptions,18
rwp_top,hold_slack_ns,0.006545
rwp_top,max_delays_ns,11.8333
rwp_top,period_ns,0.8333
rwp_top,power_mw,452.452
rwp_top,setup_slack_ns,0.004453
rwp_top,synth_cells,68332
rwp_top,timed_endpoints,74854
rwp_top,wire_length_um,1.64579e+06
