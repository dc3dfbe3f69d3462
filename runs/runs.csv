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
ci_dry_1,all,3_3_place_gp,,,,,,,,f299e4c,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 9 min 32 s"
ci_dry_2,all,3_3_place_gp,,,,,,,,5e2ac6c,".ci/run on a fresh clone with an empty HOME with mutants at every level: 10 passed, 0 failed in 17 min 51 s; partition mutant misses open in signoff/pending"
conflict_tracker_place_4,conflict_tracker,3_place,2.5,0.0,,,,4700,31378,58e72d5,56 entries on the 48-entry die (108.054 x 92.34): utilization 53.9% against 50%
conflict_tracker_place_5,conflict_tracker,3_place,4.4,0.0,0.8,,,4712,31640,0aeee2d,die 108.054 x 103.95 and scan chains: utilization 47.9%
tag_bank_place_4,tag_bank,3_place,49.4,0.0,5.3,,,2122,14897,0aeee2d,scan chains stitched after the first global placement
tag_bank_route_1,tag_bank,6_final,-7.1,-7.1,12.5,0,0,2747,17666,0aeee2d,whole sign-off FAIL: rtl (FSM recoding of de_class) slack (one output) electrical (8 slew pins); utilization 56.4%; DRT 7 iterations 1 h 30 min
conflict_tracker_route_1,conflict_tracker,6_final,-82.8,,,0,,5969,38823,0aeee2d,whole sign-off: setup 260 endpoints (core_rst_n to wr_linked); 90 slew pins on scan_en; structure allow entries were missing and gatesim/power/ir failed on a bench check of scan_out (both mended and passed on a rerun; IR 0.43%); utilization 59.3%; DRT 8 iterations 2 h 39 min with 8 threads
snoop_filter_cts_1,snoop_filter,4_cts,-438.1,,-3.7,,,,20378,0aeee2d,routed partition views; scan_en into the partitions misses in func; port inputs into clock gate enables miss after the tree
snoop_filter_ecowhatif_1,snoop_filter,4_cts,-208.2,,,,,,,0aeee2d,590 ps budgets and south mc_req pins on the base after the tree: mc_req_ready -208.2 ps; base at 470 ps already -325.3 ps
ci_dry_3,all,3_3_place_gp,,,,,,,,0aeee2d,".ci/run on a fresh clone with an empty HOME with scan chains in the CI placement: 10 passed, 0 failed in 18 min 46 s"
ci_dry_4,all,3_3_place_gp,,,,,,,,6e55c99,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 18 min 49 s"
tag_bank_route_2,tag_bank,6_final,-30.8,-53.4,10.5,0,0,2728,19030,9baa9d8,die 122.04 x 89.1 and repair margins: utilization 52.5%; whole sign-off FAIL: gatesim (tracker RTL reset register at time 0) and a stale pending row; open: 5 outputs -30.8 ps and 3 slew pins; DRT 1 h 32 min
snoop_filter_trial_1,snoop_filter,5_1_grt,-282.9,,13.9,19600,,,,9baa9d8,scratch trials on the first routed partition views: scan_in[7] and scan_en SDC fixes; HB cells for hold (4265 for 6808 BUFx2); square tracker blocked the channel mouths (GRT overflow 19600)
tag_bank_eco_1,tag_bank,5_2_route,-0.4,,12.8,,,,,0aeee2d,repair on the routed database (15 cells changed) stopped: detailed routing went over the whole bank (80% of its first iteration in 34 min)
conflict_tracker_route_2,conflict_tracker,6_final,-53.5,-162.9,11.5,0,0,5930,36784,e54f0d2,die 149.58 x 89.1 with HB hold cells and the coarse BIRsp gate enable: utilization 49.7%; worst path BISnp head entry to bisnp_data across the wider die; DRT about 3 h with 8 threads on a loaded machine
snoop_filter_place_3,snoop_filter,5_1_grt,-82.8,,15.0,6177,,,,34555f6,top on the tracker clock-tree views: five placement variants; west slices spread the channel; global route left overflow at the channel mouths and was still running at the end of the session
snoop_filter_ecowhatif_2,snoop_filter,4_cts,-235.3,,,,,,,34555f6,590 ps and south pins after the tree of the changed base: HB hold cells on mc_req_ready and a buffer chain from the egress head pointer; base 470 ps -76.4 ps
ci_dry_5,all,3_3_place_gp,,,,,,,,c602ab0,".ci/run on a fresh clone with an empty HOME with coverage at every level: 10 passed, 0 failed in 19 min 49 s (d583f04 before it: 10 passed in 23 min under load)"
ci_dry_6,all,3_3_place_gp,,,,,,,,d6b7dcb,".ci/run on a fresh clone with an empty HOME while the bank and the tracker routed and the top placed (load about 13 on 15 cores): 10 passed, 0 failed in 41 min 55 s"
snoop_filter_ecowhatif_3,snoop_filter,4_cts,-286.9,,,,,,,17706f0,590 ps and south pins on the base with eight egress head copies: mc_req_ready -286.9 ps through two HB hold cells; base at 470 ps +43.0 ps; setup repair of top cells alone +1.3 ps
tag_bank_route_3,tag_bank,6_final,-30.8,-53.4,10.5,0,0,2728,19030,17706f0,"rebuilt from an empty build on a new machine: same figures as tag_bank_route_2 to the last digit; whole sign-off: gatesim 24 of 24 runs pass, failed only on its stale pending row; open: 5 outputs -30.8 ps and 3 slew pins; flow 3 h 13 min with 4 threads"
snoop_filter_route_1,snoop_filter,5_1_grt,21.9,,15.0,0,,,,adf5a00,first top global route without overflow (15% layer adjustment) on the partitions clock-tree views; placed +2.3 ps; tree +21.9 ps; detailed routing still running at the end of the records (6071 violations in the second iteration); not valid for the final GDS (bank LEF obstruction grew 0.31 um)
ci_dry_7,all,3_3_place_gp,,,,,,,,2f9834d,".ci/run on a fresh clone with an empty HOME while the tracker and the top routed and the bank's sign-off ran: 10 passed, 0 failed in 57 min 52 s"
snoop_filter_ecowhatif_4,snoop_filter,4_cts,-265.1,,19.3,,,,,,"what-if with clock wires estimated on M5 as in the flow: hold +19.3 ps agrees with the flow (was -66.3 ps); 590 ps and south pins: mc_req_ready -265.1 ps through two HB hold cells, mc_req_out -191.5, m2s_req -107.1; base at 470 ps +12.9 ps"
tag_bank_route_4,tag_bank,6_final,7.7,0.0,10.5,0,0,2728,19030,,"threshold swaps on the routed database (23 cells to LVT, no rerouting): setup -30.8 to +7.7 ps, slew pins 3 to 0; whole sign-off failed only on the three stale pending rows, which are removed"
snoop_filter_route_2,snoop_filter,5_route,-14.0,-14.0,-24.6,0,0,3863,26240,479b0b8,"top placed and routed on the routed bank views and the tracker clock-tree views (estimates at the tracker ports): DRT 8 iterations to 0 violations in 3 h 27 min with 5 threads; swaps: setup -81.5 to -14.0 ps, slew pins 779 to 485; hold -24.6 ps at m2s_req_data to the skid register; no GDS (needs the tracker GDS)"
tag_bank_route_5,tag_bank,6_final,7.7,0.0,10.5,0,0,2728,19030,a1e046c,"whole sign-off of the tag_bank_route_4 database with the stale pending rows removed and the committed testbench: SIGNOFF PASS, 27 passed"
ci_dry_8,all,3_3_place_gp,,,,,,,,a1e046c,".ci/run on a fresh clone with an empty HOME while the tracker routed and the bank signed off: 10 passed, 0 failed in 51 min 58 s; tracker mutants 30 of 30 caught"
conflict_tracker_trial_d45,conflict_tracker,5_1_grt,,,,,,4733,30087,af990ff,"scratch folder: place density 0.45 instead of 0.60 fills the die, but half-perimeter wire +22% and global routing needed five rounds of extra iterations against two; stopped at global routing"
conflict_tracker_trial_d45p,conflict_tracker,5_1_grt,,,,,,,30604,af990ff,"scratch folder: place density 0.45 with one site of padding: half-perimeter wire +46%, 2,311 hold buffers; stopped at global routing"
ci_dry_9,all,3_3_place_gp,,,,,,,,d7811cf,".ci/run on a fresh clone with an empty HOME while the tracker routed: 10 passed, 0 failed in 36 min 9 s; mutants caught: bank 29 of 30, tracker 30 of 30, top 29 of 30"
conflict_tracker_route_3,conflict_tracker,6_final,-14.7,-66.4,-23.5,0,0,5757,32266,d7811cf,"tree without the double-spacing rule: DRT 0 violations in 26 min 40 s (8 threads, was over 7 h unfinished); whole sign-off FAIL: 23 passed; hold at scan links behind one slow leaf, setup result_arm to clock gate enables, port skew 63.9 ps, clock slew 100.2 ps, rtl sync flag (mended in designs/conflict_tracker.json and passed alone)"
conflict_tracker_route_4,conflict_tracker,6_final,5.0,0.0,2.0,0,0,5796,32647,e49bed1,"repair after global routing restored (4 min): DRT 0 violations in 41 min 24 s with 6 threads; 90 swaps; whole sign-off FAIL: 24 passed; setup, hold and slew pass; open: port skew 64.4 ps at 28 entries[4] key registers, clock slew 106.1 ps at 15 pins; the other fails are pending rows left from conflict_tracker_route_2, removed here"
ci_dry_10,all,3_3_place_gp,,,,,,,,e49bed1,".ci/run on a fresh clone with an empty HOME beside the tracker's and the top's sign-off runs: 10 passed, 0 failed in 46 min 58 s"
snoop_filter_route_3,snoop_filter,6_final,-14.0,-14.0,-22.7,0,,3863,26240,d7811cf,"top GDS merged with the first routed tracker; whole sign-off stopped in DRC when the tracker was replaced (no record): structure (csr_wdata[31:20] unread), 570 register-port crossings unlisted, banks' scan_in as macro inputs, shift-mode reset paths to outputs (-3.2348 ns); all four mended in e49bed1"
snoop_filter_route_4,snoop_filter,6_final,-14.0,-14.0,-22.7,0,21321,3863,26240,e49bed1,"top GDS merged with conflict_tracker_route_4; whole sign-off SIGNOFF FAIL, 19 passed, in 2 h 20 min (DRC 8,410 s): slew 485 pins, scan_en port buffer, setup -14.0 ps, hold -10.9 ps (SS) and -22.7 ps (FF), port skew 67.2 ps, clock slew 113.3 ps, unbounded scan_en to reg_clk, tracker LEF obstruction, IR 7.99% on VSS, DRC in the top grid (M6/M7 width, V8 spacing), equiv and rtl stopped by an [[inserted]] entry (taken back), levels; own checks: idle power 3.6%, gating 98.4%, flat timing setup -63.3 ps and hold -13.4 ps, IR share VSS 8.49%"
ci_dry_11,all,3_3_place_gp,,,,,,,,a2d4edb,".ci/run on a fresh clone with an empty HOME beside the top's sign-off run: 10 passed, 0 failed in 52 min 16 s"
snoop_filter_route_5,snoop_filter,6_final,-0.3,-0.3,-19.9,0,0,3769,26532,0bad0fe,"first top built by make final-snoop_filter on the routed partitions' views: global placement with three west fence slices, scan_en port buffer, reg_clk flops at the head of chain 7, tree without the double-spacing rule, repair after global routing; detailed routing 21 min to 0 violations; whole sign-off FAIL, 25 passed: setup -0.3 ps, hold -19.9 ps (SS) and -19.5 ps (FF), clock slew 89.6 ps at 6 pins, set_max_delay 9.408 ns against the 1 ns limit; DRC, IR (VSS 1.21%, VDD 1.41%), data slew, port skew, equivalence and RTL comparison pass"
snoop_filter_route_6,snoop_filter,6_final,,,-2.7,0,0,,,,"hold buffers on the routed top at a 5 ps margin (flow/route_hold.tcl as in a4791b7 with the margin at 5 ps, scratch trial and make run): 90 buffers, 180 nets rerouted to 0 violations; partial sign-off (stopped after its timing checks): setup met, hold -2.7 ps at 5 endpoints (TT) and -2.1 ps at 9 (FF)"
snoop_filter_route_7,snoop_filter,6_final,6.2,0.0,2.9,0,0,3781,26622,a4791b7,"hold buffers at a 12 ps margin, 249 nets rerouted to 0 violations; whole sign-off SIGNOFF FAIL, 25 passed: slack met at every mode and corner (setup +6.2 ps, hold +2.9 ps), DRC, IR 1.00%, LVS, equivalence pass; failed: gatesim (testbench power-on reset with no falling edge from one random start), levels (partition folders emptied by mistaken runs); open: clock slew 89.6 ps at 6 pins, set_max_delay 9.408 ns against 1; own checks pass but flat setup -98.3 ps at the slow corner"
ct_cts_trials_1,conflict_tracker,4_cts,13.8,,14.6,,,,,a4791b7,scratch tree-builder trials on the placed tracker: -sink_clustering_max_diameter 30 and -sink_buffer_max_cap_derate 0.003 leave the gated trees' leaves as they were (294 to 296 clock nets over 40 um); not taken
ci_dry_12,all,3_3_place_gp,,,,,,,,c6baa39,".ci/run on a fresh clone with an empty HOME beside the top's rebuild: 10 passed, 0 failed in 44 min 13 s"
ci_dry_13,all,3_3_place_gp,,,,,,,,a4791b7,".ci/run on a fresh clone with an empty HOME beside the mistaken sign-off runs: 10 passed, 0 failed in 72 min 59 s"
ci_dry_14,all,3_3_place_gp,,,,,,,,f67e8c9,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 41 min 29 s"
snoop_filter_route_8,snoop_filter,6_final,6.4,0.0,8.3,0,0,3871,26566,7ac5825,"two BUFx12f clock repeaters on each root gate's wire to its bank; sign-off without mutants and coverage (drc and lvs in their own folder, both pass): slack met at every mode and corner, port skew 38.5 ps, IR 1.21%/1.41%, gatesim 24 of 24, equivalence and LVS pass; open: clock slew 81.0 ps at 15 pins, set_max_delay on scan_en; flat setup -39.7 ps (was -98.3)"
snoop_filter_route_9,snoop_filter,6_final,9.4,0.0,13.0,0,,3860,26432,7ac5825,"trial, not kept: partition views written with the top's clock pin slews; port skew 61.0 ps at 51 registers, clock slew 97.2 ps at 32 pins, flat setup -44.5 ps; stopped before drc"
ct_leaf_trials_2,conflict_tracker,5_1_grt,,,,,,,,253a9f1,"scratch trials on the tracker's tree judged on global-route parasitics: far flops on a new buffer or a copied leaf buffer mend the slew (0 pins over 60 ps) but make those flops 35 to 80 ps late; the platform's clock wire estimate for the tree is worse (13 pins, 100.6 ps); none taken"
make_signoff_1,all,6_final,6.2,0.0,2.9,0,0,3781,,253a9f1,"make signoff on a fresh clone with an empty HOME, 5 h 3 min: tag_bank PASS (26 passed), conflict_tracker OPEN (clocks), snoop_filter OPEN (clocks, sdc, levels; gatesim passes), every level as its last recorded run; own checks 8 passed, 2 failed: flat setup -98.3 ps, bench figures found no workload log (recipe fixed to read the top's sign-off folder)"
ci_dry_15,all,3_3_place_gp,,,,,,,,5dcbb1f,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 36 min 56 s"
ci_dry_16,all,3_3_place_gp,,,,,,,,dc29a73,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 42 min 14 s"
snoop_filter_route_10,snoop_filter,6_final,-33.0,-151.7,11.1,0,,3893,26674,ba651d8,"partition views with derated check arcs and mended clock leaves (21 leaves, 8 buffer copies); sign-off without coverage, mutants, LVS and DRC: clock slew 54.3 ps and port skew 43.4 ps pass; setup -33.0 ps at 15 endpoints, u_bank0/result_valid into u_tracker/result_arm, the miss flat timing had shown; 22 passed, open slack, sdc, levels; LVS and DRC stopped for the next run"
snoop_filter_setup_trials_1,snoop_filter,5_2_route,-33.8,,,,0,,,ba651d8,"scratch trials on the routed top of snoop_filter_route_10: resizer setup repair with sizing and buffering (-39.2 to -38.2 ps, flow extraction), every buffer and single-strength gate on the 200 worst paths sized up (-33.8 ps); neither kept"
ct_clock_trials_3,conflict_tracker,5_2_route,-6.4,,-16.8,,0,,,ba651d8,"scratch trials on the tracker (runs/conflict_tracker_cts_3.rst): double-width clock wires do not route (width table); five tree-builder settings leave 16 pins over 60 ps; mended leaves 72.2 ps and +90.3 ps late; clock ECO on the routed database (4 gates a level up, 6 far groups on buffers fed one level higher): register clock slew 49.6 ps, latest registers +58.3 ps, setup -6.4 and hold -16.8 ps before any hold repair"
snoop_filter_route_11,snoop_filter,6_final,7.5,0.0,2.9,0,0,3885,26606,71caf80,"four BUFx12f delay the tracker's clock pin after the tree (two before the tree were mostly balanced away, -49.8 ps after the tree's repair; two after it, -17.4 ps); sign-off without coverage and mutants (LVS and DRC in their own folder): setup +7.5 ps (u_bank1/result_valid into u_tracker/result_arm), hold +2.9 ps, clock slew 51.3 ps, port skew 28.2 ps, IR 1.21%/1.41%, gatesim 24 of 24, LVS and DRC pass; open sdc, levels; flat timing func slow setup -13.8 ps, hold +0.5 ps at fast, shift passes"
ci_dry_17,all,3_3_place_gp,,,,,,,,31dea53,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 35 min 7 s"
ci_dry_18,all,3_3_place_gp,,,,,,,,cab1834,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 35 min 41 s"
snoop_filter_ecowhatif_5,snoop_filter,4_cts,11.3,,14.0,,,,,afd6916,"what-if on snoop_filter_route_11 with repair of the top cells: south mc_req pins and 590 ps budgets, the HB cell behind mc_req_ready removed, setup and hold repair with clock nets held; every request path meets (setup +11.3 ps at m2s_req_data, hold +14.0 ps; before repair mc_req_ready -283.1 ps); fails at 800 ps budgets as it should"
conflict_tracker_route_5a,conflict_tracker,6_final,-6.2,-6.2,7.6,,0,5861,34464,cf42126,"first build with the clock ECO (two rounds, 8 gates moved, 6 repeaters) and hold repair: flow final report setup -6.2 ps at the enable of the moved gate _47507_ from result_arm; stopped before its views"
conflict_tracker_route_5,conflict_tracker,6_final,7.5,0.0,8.5,,0,5809,34435,e1b76e4,"clock ECO keeping gates whose enable would miss (4 moved, 6 repeaters) and hold repair: SIGNOFF PASS (27 passed); port skew 50.3 ps, clock slew 49.9 ps, setup +7.5 ps, hold +8.5 ps, IR 0.50%/0.46%"
snoop_filter_ecowhatif_6,snoop_filter,4_cts,2.7,,8.5,,,,,b3320a4,"make whatif-snoop_filter on snoop_filter_route_12: PASS; every request path meets after repair of the top cells, setup +2.7 ps at mc_req_data[55] (two endpoints inside the 10 ps margin), hold +8.5 ps; before repair mc_req_ready -263.5 ps"
snoop_filter_route_12,snoop_filter,6_final,7.1,0.0,9.3,0,0,3895,26676,2b31153,"top on conflict_tracker_route_5 views, bank clock repeaters halfway and 6 um before the pin: whole sign-off SIGNOFF OPEN, 28 passed, open sdc (scan_en limit row); setup +7.1 ps, hold +9.3 ps, clock slew 43.2 ps, port skew 43.4 ps, IR 1.22%/1.41%, DRC and LVS pass, coverage 100%, mutants 29/30, levels pass; flat timing setup +7.5 ps and hold +8.7 ps pass in every mode and corner, 174 pins over their slew limit (slow)"
snoop_filter_slewtrial_1,snoop_filter,6_final,-30.1,-50.7,10.1,,,3910,26950,2b31153,"scratch top on views with max_transition 100 ps on every partition input (views script copy not in the flow): flat timing 0 pins over their slew limit (174 in snoop_filter_route_12) but setup -22.2 ps flat, -30.1 ps flow, from u_bank1/result_valid into the tracker; bank clock 71.5 ps later than in snoop_filter_route_12"
ci_dry_19,all,3_3_place_gp,,,,,,,,4d4ef03,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 36 min 16 s"
ci_dry_20,all,3_3_place_gp,,,,,,,,2778f55,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 43 min 11 s"
tag_bank_route_6,tag_bank,6_final,15.4,0.0,10.9,0,0,5557,18671,d19a269,"core 122.04 x 88.02 um, 100 ps input transition budget, slew-indexed views; detailed routing 2 h 27 min (7 iterations); whole sign-off SIGNOFF PASS, 27 passed; utilization 51.7%"
snoop_filter_ctsbalance_1,snoop_filter,4_cts,-73.2,,13.7,,,,,,"scratch tree step on the placed database of snoop_filter_route_12 with partition pins set from view latency: balanced -80.6 ps bank result into the tracker, with skew budgets -35/+35 ps -73.2 ps (placement estimates, old placement); top registers at 836.0 ps"
ci_dry_21,all,3_3_place_gp,,,,,,,,d19a269,".ci/run on a fresh clone with an empty HOME, steps side by side: 10 passed, 0 failed in 24 min 35 s (load about 25 from the tracker's build and sign-off runs beside it)"
conflict_tracker_route_6,conflict_tracker,6_final,-1.3,-1.8,4.1,0,0,6392,34625,d19a269,"core 145.854 x 88.02 um, utilization 50.2%, input transition budget; whole sign-off SIGNOFF FAIL: output setup -1.3 ps at bisnp_data[27], port register skew 110.7 ps (limit 58.8) at entries[40]; ECO routing stopped with DRT-1231 until the ECO released the named net"
snoop_filter_route_13,snoop_filter,5_1_grt,,,,266,,,,d19a269,"first top on the tag_bank_route_6 and conflict_tracker_route_6 views: global route overflow 266 in and beside the west channel (628 nets across it), 606 repair buffers, 18 unplaced (DPL-0036); stopped in the route stage"
snoop_filter_grttrial_1,snoop_filter,5_1_grt,20.1,,3.1,0,,,,7a8e238,"scratch placement, tree and global route on the same views with the chains stitched after the main placement: 508 nets across the west channel, overflow 0, 172 repair buffers, 6 unplaced in the edge strips until the move covered them; setup and hold after the repair at global route (estimates); strip closure not yet in"
conflict_tracker_route_7,conflict_tracker,6_final,0.9,0.0,8.3,,0,,,,"flow of 618a45b but with the buffer copies halfway to the far half: gate ICGx1 _47513_ loaded with 15.4 fF, registers 153 ps after the mean (flow STA); hold stage stopped with GRT-0116 until the incremental routing could end congested; not signed off"
ci_dry_22,all,3_3_place_gp,,,,,,,,18ab5d9,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 20 min 57 s, beside the tracker build"
conflict_tracker_route_8,conflict_tracker,6_final,-5.7,-27.4,5.3,,0,5836,34619,618a45b,"repair stage with the buffer copies beside their buffers (18 copies): whole sign-off SIGNOFF FAIL, 25 passed: output setup -5.7 ps at bisnp_data[24] (8 of 180 outputs), port register skew 108.9 ps (190 registers over, open); internal setup passes; utilization 50.2%"
snoop_filter_grttrial_2,snoop_filter,5_1_grt,8.7,,,0,,,,7a8e238,"top on the conflict_tracker_route_7 views with the edge strips closed, stopped by hand after global route: overflow 0 (12.25%), 8 cells moved off the partitions, detailed placement legal, setup after the repair at global route (estimate)"
snoop_filter_route_14,snoop_filter,5_1_grt,-105.5,-52485.8,-118.5,0,,,,7a8e238,"top on the conflict_tracker_route_8 views: overflow 0 (12.47%), repair at global route ended at setup -105.5 ps (_28487_/ENA, 917 endpoints) and hold -118.5 ps (u_ingress.birsp_port_data[2]), estimates; stopped with EST-0005 after a congested incremental route; running again"
ci_dry_23,all,3_3_place_gp,,,,,,,,ce6b856,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 23 min 28 s, beside the top build and a scratch tracker repair"
tag_bank_route_7,tag_bank,6_final,15.4,0.0,10.9,0,0,5557,18671,2af3518,"rebuilt on a new machine with the flow of tag_bank_route_6: whole sign-off SIGNOFF PASS, 27 passed; every figure as in tag_bank_route_6; detailed routing 1 h 49 min (4 iterations)"
conflict_tracker_route_9,conflict_tracker,6_final,-39.9,-94.4,-45.6,0,0,6418,34831,2af3518,"RTL of ecfc152 (releases), flow of 618a45b: met setup +5.3 and hold +8.1 before the clock ECO; after it and the hold repair SIGNOFF FAIL, 24 passed: setup -39.9 ps (hold buffer on result_victim_address[19]), hold -45.6 ps (scan_en to a register 265 ps late), 6 clock buffer inputs over 320 ps, port skew 234.2 ps (201 over); mutants 93.3%"
ci_dry_24,all,3_3_place_gp,,,,,,,,2af3518,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 18 min 51 s, beside the top build and two sign-off runs"
snoop_filter_route_15,snoop_filter,6_final,-254.7,-138.3,7.5,0,0,61060,28315,2af3518,"top on the tag_bank_route_7 and conflict_tracker_route_9 views: SIGNOFF FAIL, 25 passed (slack, clocks, electrical, levels): setup -254.7 ps at 900 endpoints from the skid register to the queue clock gate enables; 42 slew pins; port skew 103.2 ps; scan_out without port buffers; crossings pass after the u_port_ready entry; flat timing -254.6 ps"
conflict_tracker_route_10,conflict_tracker,6_final,-2.1,-2.1,10.5,0,0,6363,,2af3518,"scratch: repair stage of conflict_tracker_route_9 without the clock ECO; sign-off with a scratch configuration: 24 passed, failed slack (-2.1 ps at one gate enable), clocks (port skew 97.9 ps, register clock slew 73.9 ps), electrical (2 data pins up to 328.3 ps)"
snoop_filter_eco_1,snoop_filter,6_final,-71.7,,-35.0,,,,,2af3518,"make eco-snoop_filter on snoop_filter_route_15: south pins pass, 408 of 24,930 cells added or moved (1.64%), mc_req out +89.5 ps and mc_req_ready in +63.1 ps at 590 ps, m2s_req in -71.7 ps (base at 470 ps: -137.3 ps), hold -35.0 ps at the fast corner"
snoop_filter_ecowhatif_7,snoop_filter,4_cts,-20.2,,8.8,,,,,2af3518,"make whatif-snoop_filter on snoop_filter_route_15 after the tree: after repair of the top cells mc_req out -20.2 ps, m2s_req in +2.1 ps, hold +8.8 ps; before repair -270.3 ps at mc_req_ready (estimates)"
snoop_filter_eco_1_signoff,snoop_filter,6_final,-262.5,-144.5,-28.6,0,0,,,2af3518,"signoff run signoff/snoop_filter_eco.toml on the ECO of snoop_filter_route_15: SIGNOFF FAIL, 26 passed (crossings, slack, clocks, electrical, levels); frozen, LVS, DRC, equivalence pass; crossings failed for the then missing u_port_ready entry, which passes alone after it was added"
conflict_tracker_route_11,conflict_tracker,6_final,-2.6,-2.6,9.9,0,0,,,2af3518,"scratch: repair stage of conflict_tracker_route_9 with the clock ECO leaf splits alone; sign-off with a scratch configuration: 24 passed, failed slack (-2.6 ps at one gate enable), clocks (port skew 99.0 ps only; clock slew 55.6 ps), electrical (2 data pins up to 327.5 ps)"
ci_dry_25,all,3_3_place_gp,,,,,,,,1f08921,.ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 23 min 41 s, beside three sign-off runs
ci_dry_26,all,3_3_place_gp,,,,,,,,e9e15e8,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 11 min 56 s, machine otherwise idle"
tag_bank_route_8,tag_bank,6_final,15.4,0.0,10.9,0,0,5557,18671,a9dcf70,"rebuilt on a new machine with the flow of tag_bank_route_7: whole sign-off SIGNOFF PASS, 27 passed; every figure as in tag_bank_route_7; detailed routing 1 h 15 min with 4 threads"
conflict_tracker_route_12,conflict_tracker,6_final,-2.6,-2.6,9.9,0,0,6419,34425,a9dcf70,"first tracker built from synthesis with the leaf splits alone (flow of c423002): whole sign-off SIGNOFF OPEN, 24 passed (slack, clocks, electrical open): setup -2.6 ps at the enable of clock gate _47453_, hold +9.9 ps, port skew 99.0 ps, 2 pins over the slew limit (327.5 ps); utilization 50.0%; the first run failed slack on the pending hold row, which this build no longer needs"
snoop_filter_route_16,snoop_filter,6_final,-48.4,-149.3,-8.5,58,0,61010,27915,6b594ea,"top on the tag_bank_route_8 and conflict_tracker_route_12 views, edge strips closed by obstructions, hold repair's nets routed again (471 violations, then 0): SIGNOFF FAIL 25 passed, every failing item listed in signoff/pending (slack, clocks, electrical open with it); setup -48.4 ps bank result to tracker, hold -8.5 ps at one request input, 8 slew pins, port skew 66.1 ps at the slow corner; flat timing -46.5 ps"
ci_dry_27,all,3_3_place_gp,,,,,,,,6754306,".ci/run on a fresh clone with an empty HOME: 10 passed, 0 failed in 13 min 24 s, machine otherwise idle"
