name,figure,value
despreader-a,bench_burst_cycles,10195
despreader-a,cell_area_um2,424562
despreader-a,core_area_um2,3.42139e+06
despreader-a,die_area_um2,3.57113e+06
despreader-a,excepted_endpoints,8
despreader-a,exceptions,6
despreader-a,hold_slack_ns,0.052436
despreader-a,max_delays_ns,5
despreader-a,period_ns,13.333
despreader-a,power_mw,114.713
despreader-a,setup_slack_ns,0.08591
despreader-a,synth_cells,42397
despreader-a,timed_endpoints,20924
despreader-a,wire_length_um,2.39032e+06
