name,figure,value
ddm_point,bench_cycles,1.16968e+06
ddm_point,bench_first_sample_ns,7727
ddm_point,bench_input_msps,40.922
ddm_point,bench_last_sample_ns,1.00073e+07
ddm_point,cell_area_um2,478911
ddm_point,core_area_um2,1.37072e+06
ddm_point,die_area_um2,1.39086e+06
ddm_point,excepted_endpoints,0
ddm_point,exceptions,4
ddm_point,hold_slack_ns,0.083925
ddm_point,period_ns,8.695
ddm_point,power_mw,10.1312
ddm_point,setup_slack_ns,1.02029
ddm_point,synth_cells,20742
ddm_point,timed_endpoints,26756
ddm_point,wire_length_um,1.32139e+06
ddm_top,bench_cycles,1.16968e+06
ddm_top,bench_first_sample_ns,7727
ddm_top,bench_input_msps,40.922
ddm_top,bench_last_sample_ns,1.00073e+07
ddm_top,cell_area_um2,203790
ddm_top,core_area_um2,6.16193e+06
ddm_top,die_area_um2,6.18227e+06
ddm_top,excepted_endpoints,4334
ddm_top,exceptions,28
ddm_top,hold_slack_ns,0.094073
ddm_top,max_delays_ns,8
ddm_top,period_ns,8.695
ddm_top,power_mw,43.543
ddm_top,setup_slack_ns,0.552438
ddm_top,synth_cells,4909
ddm_top,timed_endpoints,13730
ddm_top,wire_length_um,1.12318e+06
