name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,655461
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,7822
ors,exceptions,16
ors,hold_slack_ns,-0.284599
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,99.395
ors,setup_slack_ns,-1.49242
ors,synth_cells,68466
ors,timed_endpoints,38293
ors,wire_length_um,3.71242e+06
