name,figure,value
balkhash_ce,bench_lanes,24
balkhash_ce,bench_slot_cycles,14882
balkhash_ce,cell_area_um2,1.81094e+06
balkhash_ce,core_area_um2,5.33376e+06
balkhash_ce,die_area_um2,5.42182e+06
balkhash_ce,excepted_endpoints,2526
balkhash_ce,exceptions,8
balkhash_ce,hold_slack_ns,0.088901
balkhash_ce,max_delays_ns,47.44
balkhash_ce,period_ns,7.44
balkhash_ce,power_mw,87.1985
balkhash_ce,setup_slack_ns,0.519841
balkhash_ce,slot_cycle_margin,-1118
balkhash_ce,synth_cells,70208
balkhash_ce,timed_endpoints,67160
balkhash_ce,wire_length_um,5.4654e+06
balkhash_ce_eco,bench_lanes,24
balkhash_ce_eco,bench_slot_cycles,14882
balkhash_ce_eco,cell_area_um2,1.81821e+06
balkhash_ce_eco,core_area_um2,5.33376e+06
balkhash_ce_eco,die_area_um2,5.42182e+06
balkhash_ce_eco,excepted_endpoints,2564
balkhash_ce_eco,exceptions,8
balkhash_ce_eco,hold_slack_ns,0.089157
balkhash_ce_eco,max_delays_ns,47.44
balkhash_ce_eco,period_ns,7.44
balkhash_ce_eco,power_mw,87.4519
balkhash_ce_eco,setup_slack_ns,0.509447
balkhash_ce_eco,slot_cycle_margin,-1118
balkhash_ce_eco,synth_cells,70592
balkhash_ce_eco,timed_endpoints,67332
balkhash_ce_eco,wire_length_um,5.56777e+06
balkhash_ce_eco_a,bench_lanes,24
balkhash_ce_eco_a,bench_slot_cycles,14882
balkhash_ce_eco_a,cell_area_um2,1.81821e+06
balkhash_ce_eco_a,core_area_um2,5.33376e+06
balkhash_ce_eco_a,die_area_um2,5.42182e+06
balkhash_ce_eco_a,excepted_endpoints,2564
balkhash_ce_eco_a,exceptions,8
balkhash_ce_eco_a,hold_slack_ns,0.089157
balkhash_ce_eco_a,max_delays_ns,47.44
balkhash_ce_eco_a,period_ns,7.44
balkhash_ce_eco_a,power_mw,87.4519
balkhash_ce_eco_a,setup_slack_ns,0.509447
balkhash_ce_eco_a,slot_cycle_margin,-1118
balkhash_ce_eco_a,synth_cells,70592
balkhash_ce_eco_a,timed_endpoints,67332
balkhash_ce_eco_a,wire_length_um,5.56777e+06
balkhash_ce_eco_ab_metal,bench_lanes,24
balkhash_ce_eco_ab_metal,bench_slot_cycles,14882
balkhash_ce_eco_ab_metal,cell_area_um2,1.81498e+06
balkhash_ce_eco_ab_metal,core_area_um2,5.33376e+06
balkhash_ce_eco_ab_metal,die_area_um2,5.42182e+06
balkhash_ce_eco_ab_metal,excepted_endpoints,2568
balkhash_ce_eco_ab_metal,exceptions,8
balkhash_ce_eco_ab_metal,hold_slack_ns,0.088879
balkhash_ce_eco_ab_metal,max_delays_ns,47.44
balkhash_ce_eco_ab_metal,period_ns,7.44
balkhash_ce_eco_ab_metal,power_mw,88.2717
balkhash_ce_eco_ab_metal,setup_slack_ns,0.515175
balkhash_ce_eco_ab_metal,slot_cycle_margin,-1118
balkhash_ce_eco_ab_metal,synth_cells,70592
balkhash_ce_eco_ab_metal,timed_endpoints,67282
balkhash_ce_eco_ab_metal,wire_length_um,5.57537e+06
balkhash_ce_eco_b,bench_lanes,24
balkhash_ce_eco_b,bench_slot_cycles,14882
balkhash_ce_eco_b,cell_area_um2,1.81498e+06
balkhash_ce_eco_b,core_area_um2,5.33376e+06
balkhash_ce_eco_b,die_area_um2,5.42182e+06
balkhash_ce_eco_b,excepted_endpoints,2532
balkhash_ce_eco_b,exceptions,8
balkhash_ce_eco_b,hold_slack_ns,0.088984
balkhash_ce_eco_b,max_delays_ns,47.44
balkhash_ce_eco_b,period_ns,7.44
balkhash_ce_eco_b,power_mw,87.3119
balkhash_ce_eco_b,setup_slack_ns,0.519456
balkhash_ce_eco_b,slot_cycle_margin,-1118
balkhash_ce_eco_b,synth_cells,70402
balkhash_ce_eco_b,timed_endpoints,67236
balkhash_ce_eco_b,wire_length_um,5.50049e+06
