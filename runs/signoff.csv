name,figure,value
foe_part-base,bench_estimate_cycles,1796
foe_part-base,bench_lanes,4
foe_part-base,bench_pass_cycles,141
foe_part-base,cell_area_um2,3906.87
foe_part-base,core_area_um2,8986.73
foe_part-base,die_area_um2,9192.78
foe_part-base,excepted_endpoints,0
foe_part-base,exceptions,2
foe_part-base,hold_slack_ns,0.005878
foe_part-base,period_ns,0.888
foe_part-base,power_mw,62.461
foe_part-base,setup_slack_ns,0.006751
foe_part-base,synth_cells,26720
foe_part-base,timed_endpoints,12914
foe_part-base,wire_length_um,157905
foe_part-final,bench_estimate_cycles,1796
foe_part-final,bench_lanes,4
foe_part-final,bench_pass_cycles,141
foe_part-final,cell_area_um2,4264.39
foe_part-final,core_area_um2,8986.73
foe_part-final,die_area_um2,9192.78
foe_part-final,excepted_endpoints,0
foe_part-final,exceptions,2
foe_part-final,hold_slack_ns,0.003478
foe_part-final,period_ns,0.888
foe_part-final,power_mw,63.1072
foe_part-final,setup_slack_ns,0.044881
foe_part-final,synth_cells,28319
foe_part-final,timed_endpoints,15122
foe_part-final,wire_length_um,167170
foe_top-base,bench_estimate_cycles,1796
foe_top-base,bench_lanes,4
foe_top-base,bench_pass_cycles,141
foe_top-base,cell_area_um2,4134.19
foe_top-base,core_area_um2,68704.7
foe_top-base,die_area_um2,69370.1
foe_top-base,estimate_cycles_times_lanes,7184
foe_top-base,excepted_endpoints,0
foe_top-base,exceptions,2
foe_top-base,hold_slack_ns,0.001928
foe_top-base,pass_cycles_times_lanes,564
foe_top-base,period_ns,0.888
foe_top-base,power_mw,301.559
foe_top-base,setup_slack_ns,0.048937
foe_top-base,synth_cells,19983
foe_top-base,timed_endpoints,26880
foe_top-base,wire_length_um,441243
foe_top-final,bench_estimate_cycles,1796
foe_top-final,bench_lanes,4
foe_top-final,bench_pass_cycles,141
foe_top-final,cell_area_um2,3951.98
foe_top-final,core_area_um2,68704.7
foe_top-final,die_area_um2,69370.1
foe_top-final,estimate_cycles_times_lanes,7184
foe_top-final,excepted_endpoints,0
foe_top-final,exceptions,2
foe_top-final,hold_slack_ns,0.003166
foe_top-final,pass_cycles_times_lanes,564
foe_top-final,period_ns,0.888
foe_top-final,power_mw,302.938
foe_top-final,setup_slack_ns,0.045941
foe_top-final,synth_cells,19989
foe_top-final,timed_endpoints,27136
foe_top-final,wire_length_um,440222
