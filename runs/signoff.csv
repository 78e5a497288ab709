name,figure,value
ame,bench_cu_cycles,20207
ame,bench_full_candidate_cycles,320
ame,cell_area_um2,8065.1
ame,core_area_um2,32559.2
ame,die_area_um2,34168.8
ame,excepted_endpoints,1740
ame,exceptions,18
ame,hold_slack_ns,0.004027
ame,max_delays_ns,5.943
ame,period_ns,0.943
ame,power_mw,87.3267
ame,setup_slack_ns,0.058745
ame,synth_cells,44939
ame,timed_endpoints,42308
ame,wire_length_um,357470
