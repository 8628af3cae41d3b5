name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8359.79
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5270
csch,exceptions,19
csch,hold_slack_ns,0.010771
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,80.251
csch,setup_slack_ns,0.010069
csch,synth_cells,55036
csch,timed_endpoints,38124
csch,wire_length_um,456839
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8376.36
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,165
csch_eco,excepted_endpoints,5302
csch_eco,exceptions,19
csch_eco,hold_slack_ns,0.01012
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,80.2997
csch_eco,setup_slack_ns,0.010141
csch_eco,synth_cells,56360
csch_eco,timed_endpoints,38196
csch_eco,wire_length_um,459715
