name,figure,value
aralia_foht,bench_group_gbps,447.24
aralia_foht,cell_area_um2,8938.04
aralia_foht,core_area_um2,21074
aralia_foht,die_area_um2,22316.9
aralia_foht,excepted_endpoints,21334
aralia_foht,exceptions,22
aralia_foht,hold_slack_ns,0.007933
aralia_foht,max_delays_ns,0.6
aralia_foht,period_ns,0.941
aralia_foht,power_mw,110.401
aralia_foht,setup_slack_ns,0.058933
aralia_foht,synth_cells,50257
aralia_foht,timed_endpoints,48693
aralia_foht,wire_length_um,420034
aralia_foht_eco1,bench_group_gbps,447.24
aralia_foht_eco1,cell_area_um2,8866.96
aralia_foht_eco1,core_area_um2,21074
aralia_foht_eco1,die_area_um2,22316.9
aralia_foht_eco1,excepted_endpoints,21206
aralia_foht_eco1,exceptions,22
aralia_foht_eco1,hold_slack_ns,0.009145
aralia_foht_eco1,max_delays_ns,0.6
aralia_foht_eco1,period_ns,0.941
aralia_foht_eco1,power_mw,132.567
aralia_foht_eco1,setup_slack_ns,0.066404
aralia_foht_eco1,synth_cells,49690
aralia_foht_eco1,timed_endpoints,48401
aralia_foht_eco1,wire_length_um,417288
