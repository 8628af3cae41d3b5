name,figure,value
csch,bench_grants_per_kcycle,1000
csch,cell_area_um2,8474.93
csch,core_area_um2,38150
csch,die_area_um2,39892.6
csch,excepted_endpoints,5286
csch,exceptions,19
csch,hold_slack_ns,3.1e-05
csch,max_delays_ns,11.205
csch,period_ns,1.205
csch,power_mw,80.3065
csch,setup_slack_ns,0.005586
csch,synth_cells,56555
csch,timed_endpoints,38228
csch,wire_length_um,474952
csch_eco,bench_grants_per_kcycle,1000
csch_eco,cell_area_um2,8490.56
csch_eco,core_area_um2,38150
csch_eco,die_area_um2,39892.6
csch_eco,eco_cells_added_and_moved,160
csch_eco,excepted_endpoints,5318
csch_eco,exceptions,19
csch_eco,hold_slack_ns,-0.001451
csch_eco,max_delays_ns,11.205
csch_eco,period_ns,1.205
csch_eco,power_mw,80.3533
csch_eco,setup_slack_ns,0.004645
csch_eco,synth_cells,56340
csch_eco,timed_endpoints,38300
csch_eco,wire_length_um,477299
