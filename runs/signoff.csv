name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8357.64
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5276
csch,exceptions,19
csch,hold_slack_ns,0.010957
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,79.8418
csch,setup_slack_ns,0.015412
csch,synth_cells,56096
csch,timed_endpoints,38136
csch,wire_length_um,457210
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8373.26
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,160
csch_eco,excepted_endpoints,5308
csch_eco,exceptions,19
csch_eco,hold_slack_ns,0.010816
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,79.8898
csch_eco,setup_slack_ns,0.008007
csch_eco,synth_cells,57618
csch_eco,timed_endpoints,38208
csch_eco,wire_length_um,459625
