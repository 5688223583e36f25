name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,654788
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,7814
ors,exceptions,16
ors,hold_slack_ns,-1.23867
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,100.135
ors,setup_slack_ns,-2.83471
ors,synth_cells,68187
ors,timed_endpoints,38245
ors,wire_length_um,3.91739e+06
