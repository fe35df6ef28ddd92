name,figure,value
mta,bench_accepted_events_per_1000_cycles,875
mta,cell_area_um2,1.2725e+06
mta,core_area_um2,6.45925e+06
mta,die_area_um2,6.63371e+06
mta,excepted_endpoints,10392
mta,exceptions,10
mta,hold_slack_ns,-0.180744
mta,max_delays_ns,8.333
mta,period_ns,8.333
mta,power_mw,107.391
mta,setup_slack_ns,-0.851479
mta,synth_cells,106130
mta,timed_endpoints,51647
mta,wire_length_um,4.89356e+06
