name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,689172
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,8750
ors,exceptions,16
ors,hold_slack_ns,-0.192087
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,100.938
ors,setup_slack_ns,-1.98375
ors,synth_cells,73442
ors,timed_endpoints,39689
ors,wire_length_um,3.76994e+06
