name,figure,value
conflict_tracker,bench_evict_req_per_kcycle,1000
conflict_tracker,bench_hit_latency_cycles,9
conflict_tracker,bench_req_per_kcycle,1000
conflict_tracker,cell_area_um2,5808.85
conflict_tracker,core_area_um2,12838.1
conflict_tracker,die_area_um2,13091.8
conflict_tracker,excepted_endpoints,0
conflict_tracker,exceptions,1
conflict_tracker,hold_slack_ns,0.009853
conflict_tracker,period_ns,1.176
conflict_tracker,power_mw,12.6148
conflict_tracker,setup_slack_ns,-0.002561
conflict_tracker,synth_cells,27209
conflict_tracker,timed_endpoints,31504
conflict_tracker,wire_length_um,364795
snoop_filter,bench_evict_req_per_kcycle,1000
snoop_filter,bench_hit_latency_cycles,9
snoop_filter,bench_req_per_kcycle,1000
snoop_filter,cell_area_um2,3938.86
snoop_filter,core_area_um2,78522
snoop_filter,die_area_um2,79174.6
snoop_filter,excepted_endpoints,10912
snoop_filter,exceptions,11
snoop_filter,hold_slack_ns,-0.008519
snoop_filter,max_delays_ns,1
snoop_filter,period_ns,1.176
snoop_filter,power_mw,77.2753
snoop_filter,setup_slack_ns,-0.048362
snoop_filter,synth_cells,17292
snoop_filter,timed_endpoints,27877
snoop_filter,wire_length_um,274049
snoop_filter_eco,bench_evict_req_per_kcycle,1000
snoop_filter_eco,bench_hit_latency_cycles,9
snoop_filter_eco,bench_req_per_kcycle,1000
snoop_filter_eco,cell_area_um2,4019.17
snoop_filter_eco,core_area_um2,78522
snoop_filter_eco,die_area_um2,79174.6
snoop_filter_eco,eco_cells_changed_pct,1.63658
snoop_filter_eco,excepted_endpoints,10912
snoop_filter_eco,exceptions,11
snoop_filter_eco,hold_slack_ns,-0.0286
snoop_filter_eco,max_delays_ns,1
snoop_filter_eco,period_ns,1.176
snoop_filter_eco,power_mw,77.6946
snoop_filter_eco,setup_slack_ns,-0.262457
snoop_filter_eco,synth_cells,17292
snoop_filter_eco,timed_endpoints,27877
snoop_filter_eco,wire_length_um,298278
tag_bank,bench_evict_req_per_kcycle,1000
tag_bank,bench_hit_latency_cycles,9
tag_bank,bench_req_per_kcycle,1000
tag_bank,cell_area_um2,2698.63
tag_bank,core_area_um2,10742
tag_bank,die_area_um2,10970
tag_bank,excepted_endpoints,0
tag_bank,exceptions,1
tag_bank,hold_slack_ns,0.010922
tag_bank,period_ns,1.176
tag_bank,power_mw,14.9741
tag_bank,setup_slack_ns,0.015428
tag_bank,synth_cells,13067
tag_bank,timed_endpoints,15022
tag_bank,wire_length_um,121569
