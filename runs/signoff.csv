name,figure,value
balkhash_ce,bench_lanes,24
balkhash_ce,bench_slot_cycles,14882
balkhash_ce,cell_area_um2,1.68685e+06
balkhash_ce,core_area_um2,5.33376e+06
balkhash_ce,die_area_um2,5.42182e+06
balkhash_ce,excepted_endpoints,2252
balkhash_ce,exceptions,8
balkhash_ce,hold_slack_ns,0.112685
balkhash_ce,max_delays_ns,47.44
balkhash_ce,period_ns,7.44
balkhash_ce,power_mw,93.4927
balkhash_ce,setup_slack_ns,0.561483
balkhash_ce,slot_cycle_margin,-1118
balkhash_ce,synth_cells,70110
balkhash_ce,timed_endpoints,65867
balkhash_ce,wire_length_um,5.28254e+06
