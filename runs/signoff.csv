name,figure,value
mta,bench_accepted_events_per_1000_cycles,875
mta,cell_area_um2,1.21343e+06
mta,core_area_um2,6.45925e+06
mta,die_area_um2,6.63371e+06
mta,excepted_endpoints,10792
mta,exceptions,9
mta,hold_slack_ns,0.050443
mta,max_delays_ns,48.333
mta,period_ns,8.333
mta,power_mw,61.1626
mta,setup_slack_ns,0.062512
mta,synth_cells,106334
mta,timed_endpoints,63430
mta,wire_length_um,4.62175e+06
mta_b,bench_accepted_events_per_1000_cycles,875
mta_b,cell_area_um2,1.22044e+06
mta_b,core_area_um2,6.45925e+06
mta_b,die_area_um2,6.63371e+06
mta_b,excepted_endpoints,10792
mta_b,exceptions,9
mta_b,hold_slack_ns,0.049069
mta_b,max_delays_ns,48.333
mta_b,period_ns,8.333
mta_b,power_mw,61.2167
mta_b,setup_slack_ns,0.091614
mta_b,synth_cells,106334
mta_b,timed_endpoints,63430
mta_b,wire_length_um,4.61134e+06
