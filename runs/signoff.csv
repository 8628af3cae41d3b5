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
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8571.54
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,160
csch_eco,excepted_endpoints,5090
csch_eco,exceptions,19
csch_eco,hold_slack_ns,0.009786
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,78.8835
csch_eco,setup_slack_ns,0.007241
csch_eco,synth_cells,56592
csch_eco,timed_endpoints,37150
csch_eco,wire_length_um,483690
