name,figure,value
mta,bench_accepted_events_per_1000_cycles,875
mta,cell_area_um2,1.2134e+06
mta,core_area_um2,6.45925e+06
mta,die_area_um2,6.63371e+06
mta,excepted_endpoints,372
mta,exceptions,9
mta,hold_slack_ns,0.050246
mta,max_delays_ns,8.333
mta,period_ns,8.333
mta,power_mw,61.1529
mta,setup_slack_ns,0.049046
mta,synth_cells,106334
mta,timed_endpoints,63423
mta,wire_length_um,4.61977e+06
mta_b,bench_accepted_events_per_1000_cycles,875
mta_b,cell_area_um2,1.22007e+06
mta_b,core_area_um2,6.45925e+06
mta_b,die_area_um2,6.63371e+06
mta_b,excepted_endpoints,372
mta_b,exceptions,9
mta_b,hold_slack_ns,0.047322
mta_b,max_delays_ns,8.333
mta_b,period_ns,8.333
mta_b,power_mw,61.1758
mta_b,setup_slack_ns,0.003479
mta_b,synth_cells,106334
mta_b,timed_endpoints,63423
mta_b,wire_length_um,4.60933e+06
