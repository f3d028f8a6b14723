name,figure,value
aralia_foht,bench_group_gbps,447.24
aralia_foht,cell_area_um2,8865.54
aralia_foht,core_area_um2,21074
aralia_foht,die_area_um2,22316.9
aralia_foht,excepted_endpoints,21204
aralia_foht,exceptions,22
aralia_foht,hold_slack_ns,0.009145
aralia_foht,max_delays_ns,0.6
aralia_foht,period_ns,0.941
aralia_foht,power_mw,132.565
aralia_foht,setup_slack_ns,0.065572
aralia_foht,synth_cells,49633
aralia_foht,timed_endpoints,48397
aralia_foht,wire_length_um,417178
