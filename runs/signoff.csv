name,figure,value
gdr_chain,bench_chain_depth,40
gdr_chain,bench_event_cycles,174.6
gdr_chain,bench_first_kept_latency,48
gdr_chain,cell_area_um2,205277
gdr_chain,core_area_um2,424645
gdr_chain,die_area_um2,441401
gdr_chain,excepted_endpoints,0
gdr_chain,exceptions,4
gdr_chain,hold_slack_ns,0.070471
gdr_chain,period_ns,13.333
gdr_chain,power_mw,5.94842
gdr_chain,setup_slack_ns,4.9317
gdr_chain,synth_cells,11689
gdr_chain,timed_endpoints,33524
gdr_chain,wire_length_um,516367
gdr_chain_100,bench_chain_depth,40
gdr_chain_100,bench_event_cycles,174.6
gdr_chain_100,bench_first_kept_latency,48
gdr_chain_100,cell_area_um2,205277
gdr_chain_100,core_area_um2,424645
gdr_chain_100,die_area_um2,441401
gdr_chain_100,excepted_endpoints,0
gdr_chain_100,exceptions,4
gdr_chain_100,hold_slack_ns,0.070471
gdr_chain_100,period_ns,10
gdr_chain_100,power_mw,7.93101
gdr_chain_100,setup_slack_ns,1.5987
gdr_chain_100,synth_cells,11689
gdr_chain_100,timed_endpoints,33524
gdr_chain_100,wire_length_um,516367
gdr_chain_100_sp,bench_chain_depth,40
gdr_chain_100_sp,bench_event_cycles,174.6
gdr_chain_100_sp,bench_first_kept_latency,48
gdr_chain_100_sp,cell_area_um2,207458
gdr_chain_100_sp,core_area_um2,424645
gdr_chain_100_sp,die_area_um2,441401
gdr_chain_100_sp,excepted_endpoints,0
gdr_chain_100_sp,exceptions,4
gdr_chain_100_sp,hold_slack_ns,0.075548
gdr_chain_100_sp,period_ns,10
gdr_chain_100_sp,power_mw,7.96062
gdr_chain_100_sp,setup_slack_ns,1.60677
gdr_chain_100_sp,synth_cells,11689
gdr_chain_100_sp,timed_endpoints,33524
gdr_chain_100_sp,wire_length_um,522648
gdr_chain_deep,bench_chain_depth,40
gdr_chain_deep,bench_event_cycles,174.6
gdr_chain_deep,bench_first_kept_latency,48
gdr_chain_deep,cell_area_um2,207458
gdr_chain_deep,core_area_um2,424645
gdr_chain_deep,die_area_um2,441401
gdr_chain_deep,excepted_endpoints,0
gdr_chain_deep,exceptions,4
gdr_chain_deep,hold_slack_ns,0.075548
gdr_chain_deep,period_ns,13.333
gdr_chain_deep,power_mw,5.97063
gdr_chain_deep,setup_slack_ns,4.93977
gdr_chain_deep,synth_cells,11689
gdr_chain_deep,timed_endpoints,33524
gdr_chain_deep,wire_length_um,522648
gdr_top,bench_chain_depth,40
gdr_top,bench_event_cycles,174.6
gdr_top,bench_first_kept_latency,48
gdr_top,cell_area_um2,209019
gdr_top,core_area_um2,5.2265e+06
gdr_top,die_area_um2,5.41033e+06
gdr_top,excepted_endpoints,372
gdr_top,exceptions,19
gdr_top,first_kept_latency_over_depth,8
gdr_top,hold_slack_ns,0.023969
gdr_top,max_delays_ns,147.999
gdr_top,period_ns,13.333
gdr_top,power_mw,106.464
gdr_top,setup_slack_ns,1.32114
gdr_top,synth_cells,9094
gdr_top,timed_endpoints,29313
gdr_top,wire_length_um,1.46709e+06
gdr_top_100,bench_chain_depth,40
gdr_top_100,bench_event_cycles,174.6
gdr_top_100,bench_first_kept_latency,48
gdr_top_100,cell_area_um2,213734
gdr_top_100,core_area_um2,5.2265e+06
gdr_top_100,die_area_um2,5.41033e+06
gdr_top_100,excepted_endpoints,372
gdr_top_100,exceptions,19
gdr_top_100,first_kept_latency_over_depth,8
gdr_top_100,hold_slack_ns,0.065477
gdr_top_100,max_delays_ns,138
gdr_top_100,period_ns,10
gdr_top_100,power_mw,142.57
gdr_top_100,setup_slack_ns,0.5179
gdr_top_100,synth_cells,9721
gdr_top_100,timed_endpoints,29935
gdr_top_100,wire_length_um,1.48848e+06
gdr_top_100_lp,bench_chain_depth,40
gdr_top_100_lp,bench_event_cycles,174.6
gdr_top_100_lp,bench_first_kept_latency,48
gdr_top_100_lp,cell_area_um2,215296
gdr_top_100_lp,core_area_um2,5.2265e+06
gdr_top_100_lp,die_area_um2,5.41033e+06
gdr_top_100_lp,excepted_endpoints,372
gdr_top_100_lp,exceptions,19
gdr_top_100_lp,first_kept_latency_over_depth,8
gdr_top_100_lp,hold_slack_ns,0.061879
gdr_top_100_lp,max_delays_ns,138
gdr_top_100_lp,period_ns,10
gdr_top_100_lp,power_mw,136.614
gdr_top_100_lp,setup_slack_ns,0.453597
gdr_top_100_lp,synth_cells,9627
gdr_top_100_lp,timed_endpoints,29983
gdr_top_100_lp,wire_length_um,1.49211e+06
gdr_top_100_mo,bench_chain_depth,40
gdr_top_100_mo,bench_event_cycles,174.6
gdr_top_100_mo,bench_first_kept_latency,48
gdr_top_100_mo,cell_area_um2,224737
gdr_top_100_mo,core_area_um2,5.2265e+06
gdr_top_100_mo,die_area_um2,5.41033e+06
gdr_top_100_mo,excepted_endpoints,372
gdr_top_100_mo,exceptions,19
gdr_top_100_mo,first_kept_latency_over_depth,8
gdr_top_100_mo,hold_slack_ns,0.025504
gdr_top_100_mo,max_delays_ns,138
gdr_top_100_mo,period_ns,10
gdr_top_100_mo,power_mw,136.918
gdr_top_100_mo,setup_slack_ns,0.027191
gdr_top_100_mo,synth_cells,9649
gdr_top_100_mo,timed_endpoints,30023
gdr_top_100_mo,wire_length_um,1.50674e+06
gdr_top_100_mo_clear,bench_chain_depth,40
gdr_top_100_mo_clear,bench_event_cycles,174.6
gdr_top_100_mo_clear,bench_first_kept_latency,48
gdr_top_100_mo_clear,cell_area_um2,225759
gdr_top_100_mo_clear,core_area_um2,5.2265e+06
gdr_top_100_mo_clear,die_area_um2,5.41033e+06
gdr_top_100_mo_clear,excepted_endpoints,372
gdr_top_100_mo_clear,exceptions,19
gdr_top_100_mo_clear,first_kept_latency_over_depth,8
gdr_top_100_mo_clear,hold_slack_ns,0.025504
gdr_top_100_mo_clear,max_delays_ns,138
gdr_top_100_mo_clear,period_ns,10
gdr_top_100_mo_clear,power_mw,136.948
gdr_top_100_mo_clear,setup_slack_ns,0.027191
gdr_top_100_mo_clear,synth_cells,9702
gdr_top_100_mo_clear,timed_endpoints,29871
gdr_top_100_mo_clear,wire_length_um,1.50918e+06
gdr_top_100_sp,bench_chain_depth,40
gdr_top_100_sp,bench_event_cycles,174.6
gdr_top_100_sp,bench_first_kept_latency,48
gdr_top_100_sp,cell_area_um2,224737
gdr_top_100_sp,core_area_um2,5.2265e+06
gdr_top_100_sp,die_area_um2,5.41033e+06
gdr_top_100_sp,excepted_endpoints,372
gdr_top_100_sp,exceptions,19
gdr_top_100_sp,first_kept_latency_over_depth,8
gdr_top_100_sp,hold_slack_ns,0.025017
gdr_top_100_sp,max_delays_ns,138
gdr_top_100_sp,period_ns,10
gdr_top_100_sp,power_mw,136.882
gdr_top_100_sp,setup_slack_ns,0.028797
gdr_top_100_sp,synth_cells,9646
gdr_top_100_sp,timed_endpoints,29983
gdr_top_100_sp,wire_length_um,1.50334e+06
gdr_top_deep,bench_chain_depth,40
gdr_top_deep,bench_event_cycles,174.6
gdr_top_deep,bench_first_kept_latency,48
gdr_top_deep,cell_area_um2,260919
gdr_top_deep,core_area_um2,6.84901e+06
gdr_top_deep,die_area_um2,7.05922e+06
gdr_top_deep,excepted_endpoints,568
gdr_top_deep,exceptions,19
gdr_top_deep,first_kept_latency_over_depth,8
gdr_top_deep,hold_slack_ns,0.061028
gdr_top_deep,max_delays_ns,147.999
gdr_top_deep,period_ns,13.333
gdr_top_deep,power_mw,139.214
gdr_top_deep,setup_slack_ns,0.156687
gdr_top_deep,synth_cells,9983
gdr_top_deep,timed_endpoints,31329
gdr_top_deep,wire_length_um,1.83946e+06
gdr_top_deep_r2,bench_chain_depth,40
gdr_top_deep_r2,bench_event_cycles,174.6
gdr_top_deep_r2,bench_first_kept_latency,48
gdr_top_deep_r2,cell_area_um2,243245
gdr_top_deep_r2,core_area_um2,6.84901e+06
gdr_top_deep_r2,die_area_um2,7.05922e+06
gdr_top_deep_r2,excepted_endpoints,568
gdr_top_deep_r2,exceptions,19
gdr_top_deep_r2,first_kept_latency_over_depth,8
gdr_top_deep_r2,hold_slack_ns,0.038841
gdr_top_deep_r2,max_delays_ns,147.999
gdr_top_deep_r2,period_ns,13.333
gdr_top_deep_r2,power_mw,136.328
gdr_top_deep_r2,setup_slack_ns,1.18061
gdr_top_deep_r2,synth_cells,9983
gdr_top_deep_r2,timed_endpoints,31333
gdr_top_deep_r2,wire_length_um,1.76762e+06
gdr_top_deep_r2_clear,bench_chain_depth,40
gdr_top_deep_r2_clear,bench_event_cycles,174.6
gdr_top_deep_r2_clear,bench_first_kept_latency,48
gdr_top_deep_r2_clear,cell_area_um2,243749
gdr_top_deep_r2_clear,core_area_um2,6.84901e+06
gdr_top_deep_r2_clear,die_area_um2,7.05922e+06
gdr_top_deep_r2_clear,excepted_endpoints,568
gdr_top_deep_r2_clear,exceptions,19
gdr_top_deep_r2_clear,first_kept_latency_over_depth,8
gdr_top_deep_r2_clear,hold_slack_ns,0.03874
gdr_top_deep_r2_clear,max_delays_ns,147.999
gdr_top_deep_r2_clear,period_ns,13.333
gdr_top_deep_r2_clear,power_mw,136.342
gdr_top_deep_r2_clear,setup_slack_ns,1.17884
gdr_top_deep_r2_clear,synth_cells,10016
gdr_top_deep_r2_clear,timed_endpoints,31257
gdr_top_deep_r2_clear,wire_length_um,1.76851e+06
gdr_top_saturate,bench_chain_depth,40
gdr_top_saturate,bench_event_cycles,174.6
gdr_top_saturate,bench_first_kept_latency,48
gdr_top_saturate,cell_area_um2,210969
gdr_top_saturate,core_area_um2,5.2265e+06
gdr_top_saturate,die_area_um2,5.41033e+06
gdr_top_saturate,excepted_endpoints,372
gdr_top_saturate,exceptions,19
gdr_top_saturate,first_kept_latency_over_depth,8
gdr_top_saturate,hold_slack_ns,0.024248
gdr_top_saturate,max_delays_ns,147.999
gdr_top_saturate,period_ns,13.333
gdr_top_saturate,power_mw,106.471
gdr_top_saturate,setup_slack_ns,0.814046
gdr_top_saturate,synth_cells,9105
gdr_top_saturate,timed_endpoints,29313
gdr_top_saturate,wire_length_um,1.48499e+06
gdr_top_saturate_clear,bench_chain_depth,40
gdr_top_saturate_clear,bench_event_cycles,174.6
gdr_top_saturate_clear,bench_first_kept_latency,48
gdr_top_saturate_clear,cell_area_um2,211484
gdr_top_saturate_clear,core_area_um2,5.2265e+06
gdr_top_saturate_clear,die_area_um2,5.41033e+06
gdr_top_saturate_clear,excepted_endpoints,372
gdr_top_saturate_clear,exceptions,19
gdr_top_saturate_clear,first_kept_latency_over_depth,8
gdr_top_saturate_clear,hold_slack_ns,0.02194
gdr_top_saturate_clear,max_delays_ns,147.999
gdr_top_saturate_clear,period_ns,13.333
gdr_top_saturate_clear,power_mw,106.485
gdr_top_saturate_clear,setup_slack_ns,0.814046
gdr_top_saturate_clear,synth_cells,9237
gdr_top_saturate_clear,timed_endpoints,29237
gdr_top_saturate_clear,wire_length_um,1.48611e+06
