run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
tag_bank_place_1,tag_bank,3_place,50.3,0.0,1.7,0.0997,,4932,14872,,first placement of the RTL; no setup repair at placement; utilization 49.7%
ci_tag_bank_1,tag_bank,3_3_place_gp,,,,,,,,,CI checks failed: SRAM row 36 nm above the core and 1832 buffer supply pins unconnected
ci_tag_bank_2,tag_bank,3_3_place_gp,,,,,,,,,CI checks pass after rounding the SRAM row down and reconnecting supplies
conflict_tracker_place_1,conflict_tracker,3_place,-100.1,-2450.7,-10.9,0.1000,,4775,28011,,no setup repair at placement; CAM match with the WR bypass is the worst path
conflict_tracker_place_2,conflict_tracker,3_place,-2.7,-6.6,-10.9,0.1000,,4776,28014,,setup repair after detailed placement
tag_bank_place_2,tag_bank,3_place,50.1,0.0,1.7,0.0997,,4931,14853,,setup repair after detailed placement; nothing to repair
early_tag_bank_1,tag_bank,3_place,,,,,,,,,early sign-off: clock port lacked a driving cell and the partition config has no port budgets; sdc 12/20 then 20/20
early_conflict_tracker_1,conflict_tracker,3_place,,,,,,,,,early sign-off with a scratch port entry: PARTIAL with sdc 20/20
snoop_filter_place_1,snoop_filter,3_place,2.6,0.0,2.4,0.0990,,53131,17533,,partitions as macros from placement-stage views; test_mode held in func; fences released before legalization; early sign-off fails constrained on 16 constant BISnp bits
conflict_tracker_place_3,conflict_tracker,3_place,29.6,0.0,-10.0,0.0994,,4732,27842,,two-level picks; spare slot map; registered turn mask and BISnp head; resets inside enables; 96.1% of flops gated; no setup repair needed
tag_bank_place_3,tag_bank,3_place,35.8,0.0,1.8,,,4927,14827,b29dafe,resynthesized after the opcode table gained MemSpecRd and MemInvNT; worst endpoints are result_* outputs against the 250 ps launch budget
snoop_filter_place_2,snoop_filter,3_place,6.8,0.0,8.3,,,53110,17214,b29dafe,constant BISnp bits driven in the top; early sign-off passes constrained 19/19 and sdc 23/23
ci_dry_1,all,3_3_place_gp,,,,,,,,f299e4c,.ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 9 min 32 s
ci_dry_2,all,3_3_place_gp,,,,,,,,5e2ac6c,.ci/run on a fresh clone with an empty HOME with mutants at every level: 10 passed, 0 failed in 17 min 51 s; partition mutant misses open in signoff/pending
