name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,7906.5
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5050
csch,exceptions,19
csch,hold_slack_ns,-0.004632
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,78.9629
csch,setup_slack_ns,0.010183
csch,synth_cells,55607
csch,timed_endpoints,37062
csch,wire_length_um,472498
