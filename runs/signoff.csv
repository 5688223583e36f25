name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,677193
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,8626
ors,exceptions,16
ors,hold_slack_ns,-0.30297
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,101.146
ors,setup_slack_ns,-7.90899
ors,synth_cells,71706
ors,timed_endpoints,39499
ors,wire_length_um,3.77139e+06
