name,figure,value
ddm_point,bench_cycles,1.16932e+06
ddm_point,bench_first_sample_ns,5723
ddm_point,bench_input_msps,40.922
ddm_point,bench_last_sample_ns,1.00053e+07
ddm_point,cell_area_um2,489159
ddm_point,core_area_um2,1.37072e+06
ddm_point,die_area_um2,1.39086e+06
ddm_point,excepted_endpoints,0
ddm_point,exceptions,4
ddm_point,hold_slack_ns,0.120632
ddm_point,period_ns,8.695
ddm_point,power_mw,10.088
ddm_point,setup_slack_ns,1.28118
ddm_point,synth_cells,20742
ddm_point,timed_endpoints,26756
ddm_point,wire_length_um,1.32658e+06
ddm_point-twos,bench_cycles,1.16932e+06
ddm_point-twos,bench_first_sample_ns,5723
ddm_point-twos,bench_input_msps,40.922
ddm_point-twos,bench_last_sample_ns,1.00053e+07
ddm_point-twos,cell_area_um2,489159
ddm_point-twos,core_area_um2,1.37072e+06
ddm_point-twos,die_area_um2,1.39086e+06
ddm_point-twos,excepted_endpoints,0
ddm_point-twos,exceptions,4
ddm_point-twos,hold_slack_ns,0.120632
ddm_point-twos,period_ns,8.695
ddm_point-twos,power_mw,10.0907
ddm_point-twos,setup_slack_ns,1.28118
ddm_point-twos,synth_cells,20712
ddm_point-twos,timed_endpoints,26756
ddm_point-twos,wire_length_um,1.32726e+06
ddm_point_l64,bench_cycles,1.17473e+06
ddm_point_l64,bench_first_sample_ns,5723
ddm_point_l64,bench_input_msps,40.922
ddm_point_l64,bench_last_sample_ns,1.00053e+07
ddm_point_l64,cell_area_um2,568040
ddm_point_l64,core_area_um2,1.55601e+06
ddm_point_l64,die_area_um2,1.57751e+06
ddm_point_l64,excepted_endpoints,0
ddm_point_l64,exceptions,4
ddm_point_l64,hold_slack_ns,0.115225
ddm_point_l64,period_ns,8.695
ddm_point_l64,power_mw,12.9323
ddm_point_l64,setup_slack_ns,1.28076
ddm_point_l64,synth_cells,24905
ddm_point_l64,timed_endpoints,30760
ddm_point_l64,wire_length_um,1.54734e+06
ddm_top,bench_cycles,1.16932e+06
ddm_top,bench_first_sample_ns,5723
ddm_top,bench_input_msps,40.922
ddm_top,bench_last_sample_ns,1.00053e+07
ddm_top,cell_area_um2,207702
ddm_top,core_area_um2,6.16518e+06
ddm_top,die_area_um2,6.18274e+06
ddm_top,excepted_endpoints,4048
ddm_top,exceptions,28
ddm_top,hold_slack_ns,0.111681
ddm_top,max_delays_ns,8
ddm_top,period_ns,8.695
ddm_top,power_mw,43.3795
ddm_top,setup_slack_ns,1.02593
ddm_top,synth_cells,4970
ddm_top,timed_endpoints,13448
ddm_top,wire_length_um,1.11763e+06
ddm_top-twos,bench_cycles,1.16932e+06
ddm_top-twos,bench_first_sample_ns,5723
ddm_top-twos,bench_input_msps,40.922
ddm_top-twos,bench_last_sample_ns,1.00053e+07
ddm_top-twos,cell_area_um2,207702
ddm_top-twos,core_area_um2,6.16518e+06
ddm_top-twos,die_area_um2,6.18274e+06
ddm_top-twos,excepted_endpoints,4048
ddm_top-twos,exceptions,28
ddm_top-twos,hold_slack_ns,0.111681
ddm_top-twos,max_delays_ns,8
ddm_top-twos,period_ns,8.695
ddm_top-twos,power_mw,43.4392
ddm_top-twos,setup_slack_ns,1.02593
ddm_top-twos,synth_cells,4970
ddm_top-twos,timed_endpoints,13448
ddm_top-twos,wire_length_um,1.11763e+06
ddm_top_l64,bench_cycles,1.17473e+06
ddm_top_l64,bench_first_sample_ns,5723
ddm_top_l64,bench_input_msps,40.922
ddm_top_l64,bench_last_sample_ns,1.00053e+07
ddm_top_l64,cell_area_um2,208710
ddm_top_l64,core_area_um2,6.93144e+06
ddm_top_l64,die_area_um2,6.95179e+06
ddm_top_l64,excepted_endpoints,4046
ddm_top_l64,exceptions,28
ddm_top_l64,hold_slack_ns,0.107411
ddm_top_l64,max_delays_ns,8
ddm_top_l64,period_ns,8.695
ddm_top_l64,power_mw,54.7076
ddm_top_l64,setup_slack_ns,1.08947
ddm_top_l64,synth_cells,4960
ddm_top_l64,timed_endpoints,13447
ddm_top_l64,wire_length_um,1.1315e+06
