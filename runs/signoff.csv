name,figure,value
mta,bench_accepted_events_per_1000_cycles,875
mta,cell_area_um2,1.33719e+06
mta,core_area_um2,6.45925e+06
mta,die_area_um2,6.63371e+06
mta,excepted_endpoints,10780
mta,exceptions,9
mta,hold_slack_ns,0.051332
mta,max_delays_ns,48.333
mta,period_ns,8.333
mta,power_mw,125.941
mta,setup_slack_ns,0.039855
mta,synth_cells,105940
mta,timed_endpoints,63373
mta,wire_length_um,4.81461e+06
mta_b,bench_accepted_events_per_1000_cycles,875
mta_b,cell_area_um2,1.33865e+06
mta_b,core_area_um2,6.45925e+06
mta_b,die_area_um2,6.63371e+06
mta_b,excepted_endpoints,10780
mta_b,exceptions,9
mta_b,hold_slack_ns,0.052495
mta_b,max_delays_ns,48.333
mta_b,period_ns,8.333
mta_b,power_mw,125.941
mta_b,setup_slack_ns,0.01726
mta_b,synth_cells,105940
mta_b,timed_endpoints,63373
mta_b,wire_length_um,4.80826e+06
