name,figure,value
mta,bench_accepted_events_per_1000_cycles,875
mta,cell_area_um2,1.33025e+06
mta,core_area_um2,6.45925e+06
mta,die_area_um2,6.63371e+06
mta,excepted_endpoints,404
mta,exceptions,10
mta,hold_slack_ns,-0.12914
mta,max_delays_ns,8.333
mta,period_ns,8.333
mta,power_mw,124.959
mta,setup_slack_ns,-1.12526
mta,synth_cells,105885
mta,timed_endpoints,53050
mta,wire_length_um,4.85722e+06
