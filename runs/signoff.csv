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
ame_1200,bench_cu_cycles,20207
ame_1200,bench_exit_off_cycle_spread,0
ame_1200,bench_exit_on_cycle_spread,10484
ame_1200,bench_full_candidate_cycles,320
ame_1200,cell_area_um2,8128.92
ame_1200,core_area_um2,32559.2
ame_1200,die_area_um2,34168.8
ame_1200,excepted_endpoints,1744
ame_1200,exceptions,18
ame_1200,hold_slack_ns,0.003792
ame_1200,max_delays_ns,5.833
ame_1200,period_ns,0.833
ame_1200,power_mw,99.1759
ame_1200,setup_slack_ns,0.023913
ame_1200,synth_cells,45847
ame_1200,timed_endpoints,42320
ame_1200,wire_length_um,366650
ame_1200_lp,bench_cu_cycles,20207
ame_1200_lp,bench_exit_off_cycle_spread,0
ame_1200_lp,bench_exit_on_cycle_spread,10484
ame_1200_lp,bench_full_candidate_cycles,320
ame_1200_lp,cell_area_um2,8219.05
ame_1200_lp,core_area_um2,32559.2
ame_1200_lp,die_area_um2,34168.8
ame_1200_lp,excepted_endpoints,1744
ame_1200_lp,exceptions,18
ame_1200_lp,hold_slack_ns,0.002718
ame_1200_lp,max_delays_ns,5.833
ame_1200_lp,period_ns,0.833
ame_1200_lp,power_mw,66.5478
ame_1200_lp,setup_slack_ns,0.025823
ame_1200_lp,synth_cells,47690
ame_1200_lp,timed_endpoints,42360
ame_1200_lp,wire_length_um,378233
ame_compact,bench_cu_cycles,20136
ame_compact,bench_exit_off_cycle_spread,0
ame_compact,bench_exit_on_cycle_spread,10484
ame_compact,bench_full_candidate_cycles,320
ame_compact,cell_area_um2,7588.63
ame_compact,core_area_um2,31611.5
ame_compact,die_area_um2,33197.8
ame_compact,excepted_endpoints,1744
ame_compact,exceptions,18
ame_compact,hold_slack_ns,0.004056
ame_compact,max_delays_ns,5.833
ame_compact,period_ns,0.833
ame_compact,power_mw,66.5156
ame_compact,setup_slack_ns,0.026735
ame_compact,synth_cells,42569
ame_compact,timed_endpoints,38552
ame_compact,wire_length_um,354450
ame_eco,bench_cu_cycles,20207
ame_eco,bench_exit_off_cycle_spread,0
ame_eco,bench_exit_on_cycle_spread,10484
ame_eco,bench_full_candidate_cycles,320
ame_eco,cell_area_um2,8065.1
ame_eco,core_area_um2,32559.2
ame_eco,die_area_um2,34168.8
ame_eco,excepted_endpoints,1742
ame_eco,exceptions,18
ame_eco,hold_slack_ns,0.004032
ame_eco,max_delays_ns,5.943
ame_eco,period_ns,0.943
ame_eco,power_mw,87.3288
ame_eco,setup_slack_ns,0.058727
ame_eco,synth_cells,45074
ame_eco,timed_endpoints,42314
ame_eco,wire_length_um,358423
