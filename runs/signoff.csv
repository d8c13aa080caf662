name,figure,value
gdr_chain,bench_chain_depth,40
gdr_chain,bench_event_cycles,174.6
gdr_chain,bench_first_kept_latency,48
gdr_chain,cell_area_um2,207928
gdr_chain,core_area_um2,424645
gdr_chain,die_area_um2,441401
gdr_chain,excepted_endpoints,0
gdr_chain,exceptions,2
gdr_chain,hold_slack_ns,0.080976
gdr_chain,period_ns,13.333
gdr_chain,power_mw,6.22318
gdr_chain,setup_slack_ns,4.60959
gdr_chain,synth_cells,11689
gdr_chain,timed_endpoints,22512
gdr_chain,wire_length_um,518339
gdr_top,bench_chain_depth,40
gdr_top,bench_event_cycles,174.6
gdr_top,bench_first_kept_latency,48
gdr_top,cell_area_um2,229595
gdr_top,core_area_um2,5.2265e+06
gdr_top,die_area_um2,5.41033e+06
gdr_top,excepted_endpoints,44
gdr_top,exceptions,12
gdr_top,first_kept_latency_over_depth,8
gdr_top,hold_slack_ns,0.021448
gdr_top,max_delays_ns,147.999
gdr_top,period_ns,13.333
gdr_top,power_mw,108.562
gdr_top,setup_slack_ns,1.6542
gdr_top,synth_cells,9136
gdr_top,timed_endpoints,19800
gdr_top,wire_length_um,1.50399e+06
