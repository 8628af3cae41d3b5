name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8289.68
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5242
csch,exceptions,19
csch,hold_slack_ns,0.00141
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,79.9533
csch,setup_slack_ns,0.005338
csch,synth_cells,55220
csch,timed_endpoints,38058
csch,wire_length_um,448074
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8305.31
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,160
csch_eco,excepted_endpoints,5274
csch_eco,exceptions,19
csch_eco,hold_slack_ns,0.003653
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,80.0022
csch_eco,setup_slack_ns,0.005509
csch_eco,synth_cells,56515
csch_eco,timed_endpoints,38130
csch_eco,wire_length_um,450821
