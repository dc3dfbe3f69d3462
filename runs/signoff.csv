name,figure,value
conflict_tracker,bench_evict_req_per_kcycle,1000
conflict_tracker,bench_hit_latency_cycles,8
conflict_tracker,bench_req_per_kcycle,1000
conflict_tracker,cell_area_um2,5920.43
conflict_tracker,core_area_um2,11004.4
conflict_tracker,die_area_um2,11232.2
conflict_tracker,excepted_endpoints,0
conflict_tracker,exceptions,1
conflict_tracker,hold_slack_ns,0.011151
conflict_tracker,period_ns,1.176
conflict_tracker,power_mw,12.4919
conflict_tracker,setup_slack_ns,-0.082842
conflict_tracker,synth_cells,29814
conflict_tracker,timed_endpoints,31222
conflict_tracker,wire_length_um,303049
tag_bank,bench_evict_req_per_kcycle,1000
tag_bank,bench_hit_latency_cycles,9
tag_bank,bench_req_per_kcycle,1000
tag_bank,cell_area_um2,2727.54
tag_bank,core_area_um2,10646.9
tag_bank,die_area_um2,10873.8
tag_bank,excepted_endpoints,0
tag_bank,exceptions,1
tag_bank,hold_slack_ns,0.010472
tag_bank,period_ns,1.176
tag_bank,power_mw,14.8998
tag_bank,setup_slack_ns,-0.030835
tag_bank,synth_cells,13067
tag_bank,timed_endpoints,15022
tag_bank,wire_length_um,125570
