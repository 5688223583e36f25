name,figure,value
ors,bench_window_cycles,18580
ors,cell_area_um2,659854
ors,core_area_um2,3.90074e+06
ors,die_area_um2,4.00768e+06
ors,excepted_endpoints,7986
ors,exceptions,16
ors,hold_slack_ns,-0.353644
ors,max_delays_ns,13.333
ors,period_ns,13.333
ors,power_mw,99.349
ors,setup_slack_ns,-6.64674
ors,synth_cells,68794
ors,timed_endpoints,38539
ors,wire_length_um,3.74546e+06
