name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8555.91
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5058
csch,exceptions,19
csch,hold_slack_ns,0.009982
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,78.8358
csch,setup_slack_ns,0.012091
csch,synth_cells,56243
csch,timed_endpoints,37078
csch,wire_length_um,481257
