name,figure,value
ddm_point,bench_cycles,1.16968e+06
ddm_point,bench_first_sample_ns,7727
ddm_point,bench_input_msps,40.922
ddm_point,bench_last_sample_ns,1.00073e+07
ddm_point,cell_area_um2,476278
ddm_point,core_area_um2,1.37072e+06
ddm_point,die_area_um2,1.39086e+06
ddm_point,excepted_endpoints,0
ddm_point,exceptions,4
ddm_point,hold_slack_ns,0.102177
ddm_point,period_ns,8.695
ddm_point,power_mw,9.99694
ddm_point,setup_slack_ns,1.26542
ddm_point,synth_cells,20742
ddm_point,timed_endpoints,26756
ddm_point,wire_length_um,1.31766e+06
ddm_top,bench_cycles,1.16968e+06
ddm_top,bench_first_sample_ns,7727
ddm_top,bench_input_msps,40.922
ddm_top,bench_last_sample_ns,1.00073e+07
ddm_top,cell_area_um2,202710
ddm_top,core_area_um2,6.16518e+06
ddm_top,die_area_um2,6.18274e+06
ddm_top,excepted_endpoints,4334
ddm_top,exceptions,28
ddm_top,hold_slack_ns,0.111437
ddm_top,max_delays_ns,8
ddm_top,period_ns,8.695
ddm_top,power_mw,42.9801
ddm_top,setup_slack_ns,1.10695
ddm_top,synth_cells,4911
ddm_top,timed_endpoints,13730
ddm_top,wire_length_um,1.09336e+06
