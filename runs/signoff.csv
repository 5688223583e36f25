name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,620245
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,7838
ors,exceptions,16
ors,hold_slack_ns,-0.731771
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,99.3836
ors,setup_slack_ns,-3.25886
ors,synth_cells,68187
ors,timed_endpoints,38257
ors,wire_length_um,3.90416e+06
