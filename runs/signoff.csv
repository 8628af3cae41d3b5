name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8292.08
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5274
csch,exceptions,19
csch,hold_slack_ns,0.010529
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,79.8189
csch,setup_slack_ns,0.030291
csch,synth_cells,55372
csch,timed_endpoints,38090
csch,wire_length_um,457542
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8307.71
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,160
csch_eco,excepted_endpoints,5306
csch_eco,exceptions,19
csch_eco,hold_slack_ns,0.010536
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,79.8689
csch_eco,setup_slack_ns,0.022273
csch_eco,synth_cells,58513
csch_eco,timed_endpoints,38162
csch_eco,wire_length_um,460111
