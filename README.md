# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter top level after routing: partitions u_bank0 to u_bank3 and u_tracker, the top's cells, routing by layer and pins by bus](runs/images/snoop_filter_top.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17).
The outline follows from the partitions, which were sized for their utilization targets after routing, and from gaps of 9.7 um and channels of 11.8 um between them (`runs/snoop_filter_trial_1.rst`, Snoop filter specification, Floorplan).
Five RTL changes came after the freeze, each with its reason from a report or a failing check (Snoop filter specification, RTL freeze).

Every level has a routed database and a GDS, and a whole `signoff run` is on record at every level:

- `tag_bank` is signed off (`SIGNOFF PASS`, run `tag_bank_route_5`, `runs/tag_bank_route_4.rst`).
- `conflict_tracker` is signed off (`SIGNOFF PASS conflict_tracker: 27 passed`, run `conflict_tracker_route_5`, `runs/conflict_tracker_route_5.rst`). Its routed database now gets two rounds of a clock ECO before the hold repair (`flow/route_clock_eco.tcl`): clock gates whose registers arrive over 40 ps after the mean move a level up unless their enable would then miss, and far registers of slow leaves go on repeaters fed one level higher. Port register skew is 50.3 ps (was 64.4 ps, limit 58.8 ps), clock slew 49.9 ps (was 106.1 ps, limit 60 ps), setup +7.5 ps and hold +8.5 ps.
- `snoop_filter` is built by `make final-snoop_filter`, from synthesis to the GDS merged with both partitions' GDS, on the routed partitions' views (`runs/snoop_filter_route_5.rst`), in about 55 to 75 minutes with 8 threads. The views carry the SDC's derates in their check arcs (`runs/snoop_filter_route_10.rst`), far clock leaves are mended after the tree, the tracker's clock gets four delay buffers after the tree (`runs/snoop_filter_route_11.rst`), and each bank's clock wire has a repeater halfway and one 6 um before the bank's pin (`runs/snoop_filter_route_12.rst`). Its whole run `snoop_filter_route_12` (commit `2b31153`) gives `SIGNOFF OPEN snoop_filter: 28 passed; open: sdc`: setup +7.1 ps at the slow corner, hold +9.3 ps at the fast corner, clock slew 43.2 ps, port register skew 43.4 ps, IR drop 1.22% and 1.41%, DRC (3,170 s), LVS, equivalence, gate-level simulation (24 of 24), coverage (100% of lines and branches), mutants (29 of 30) and `levels` pass. The open item is the `set_max_delay` of 9.408 ns on `scan_en` into the register port, where the specification's limit is 1 ns (the pending row gives why that limit does not fit a static signal).
- The ECO what-if (`make whatif-snoop_filter`, `runs/snoop_filter_ecowhatif_5.rst`) moves the memory-controller pins south, sets the 590 ps budgets, removes the delay cell that hold repair put behind `mc_req_ready`, and repairs the top's own cells with the tree and partitions untouched. On `snoop_filter_route_12` every request path then meets: setup +2.7 ps at `mc_req_data[55]`, hold +8.5 ps (placement estimates; before repair -263.5 ps at `mc_req_ready`).

Own checks (`make check-...`) on `snoop_filter_route_7` (commit `a4791b7`): the four-state simulation, the floorplan (utilization, channels, aspect), SLVT share, scan shift at every level, idle power (3.6%), gating share, the IR share (VSS 1.50%, VDD 0.98%, against 3%) and the bench figures (hit latency 9 cycles) pass. Flat timing across the hierarchy on `snoop_filter_route_12` (`make check-flat-timing`, which now also fails on pins over their slew limit): setup and hold pass in every mode and corner (functional mode: setup +7.5 ps at the slow corner, was -13.8 ps on `snoop_filter_route_11`; hold +8.7 ps at the fast corner), but 174 pins inside the partitions are over their 320 ps slew limit at the slow corner and 51 at the fast corner (`runs/snoop_filter_flatgap_1.rst`, `runs/snoop_filter_route_12.rst`).
CI dry runs on clean clones with an empty HOME: `c6baa39`, 10 passed, 0 failed in 44 min 13 s (`ci_dry_12`); `a4791b7`, 10 passed, 0 failed in 72 min 59 s (`ci_dry_13`, slowed by the mistaken sign-off runs beside it). `f67e8c9` (the testbench fix and the records), 10 passed, 0 failed in 41 min 29 s (`ci_dry_14`); `5dcbb1f` (the repeaters and their records), 10 passed, 0 failed in 36 min 56 s (`ci_dry_15`). `dc29a73` (the sign-off recipe fix), 10 passed, 0 failed in 42 min 14 s (`ci_dry_16`); `31dea53` (derated views, clock leaves), 10 passed, 0 failed in 35 min 7 s (`ci_dry_17`). `cab1834` (the tracker's clock delay and the records), 10 passed, 0 failed in 35 min 41 s (`ci_dry_18`). `4d4ef03` (the tracker's clock ECO, the bank repeaters, the what-if repair and the flat slew check), 10 passed, 0 failed in 36 min 16 s (`ci_dry_19`). `2778f55` (the records after it), 10 passed, 0 failed in 43 min 11 s (`ci_dry_20`).
`make signoff` ran once from a clean checkout of commit `253a9f1`, in 5 h 3 min (`runs/make_signoff_1.rst`): `SIGNOFF PASS tag_bank`, `SIGNOFF OPEN conflict_tracker` (clocks) and `SIGNOFF OPEN snoop_filter` (clocks, sdc, levels), each level with the same results as its last recorded run, gate-level simulation of the top now passing; the own checks passed 8 and failed 2 (flat timing, and the bench figures, which looked for a folder that only `make bench` writes; the recipe now points them at the top's sign-off folder).
Figures come from commits `e49bed1` (bank), `e1b76e4` (tracker) and `2b31153` (top) and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `tag_bank_route_4` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_4` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_4` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +7.7 ps | `runs/tag_bank_route_4.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.5 ps | `runs/tag_bank_route_4.rst` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | +7.5 ps | `conflict_tracker_route_5`, `runs/conflict_tracker_route_5.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +8.5 ps | `conflict_tracker_route_5` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 50.3 ps; clock slew 49.9 ps (typical corner) | `conflict_tracker_route_5` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup +7.1 ps (slow corner, `m2s_birsp_valid` into `birsp_arrived`, on views with derated check arcs), hold +9.3 ps (fast corner); no data slew miss | `snoop_filter_route_12`, `runs/snoop_filter_route_12.rst` |
| `snoop_filter` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 43.4 ps; clock slew 43.2 ps (typical corner) | `snoop_filter_route_12` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 (also after the hold buffers) | `runs/snoop_filter_route_5.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | after repair of the top's cells setup +2.7 ps at `mc_req_data[55]`, hold +8.5 ps; before repair -263.5 ps at `mc_req_ready` (estimates) | `snoop_filter_ecowhatif_6`, `runs/snoop_filter_ecowhatif_5.rst` |
| Bank utilization after routing | 52% | 52.5% | `tag_bank_route_4` |
| Tracker utilization after routing | 50% | 49.1% | `conflict_tracker_route_5` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.4%, on the final netlists of `tag_bank_route_5`, `conflict_tracker_route_4` and `snoop_filter_route_7` | `make check-gating` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um channels, 9.7 um gaps | floorplan log of the top |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.26%, tracker 0.50% and 0.46% (`conflict_tracker_route_5`), top 1.22% on VSS and 1.41% on VDD (`snoop_filter_route_12`); `make check-ir`: VSS 1.50% and VDD 0.98% against 3% (`snoop_filter_route_7`) | `tag_bank_route_3`, `conflict_tracker_route_5`, `snoop_filter_route_12` |
| Idle standard-cell power | at most 15% of full load | 1.19 mW idle against 33.39 mW under the workload, 3.6% (the top's final netlist with the partitions', activity from the RTL) | `make check-power` on `snoop_filter_route_7` |
| Flat timing across the hierarchy | slack at least 0, slew within the cells' limits | setup +7.5 ps (func, slow corner, `u_bank1/result_valid` into the tracker), hold +8.7 ps (fast corner); 174 pins over their 320 ps slew limit at the slow corner, 51 at the fast corner, inside the partitions | `make check-flat-timing` on `snoop_filter_route_12` |
| Scan chains | balanced, every flop | bank 1337 and 1336, tracker 8 x 732/733, top 8 x 2717/2718 through the partitions with one lockup latch, `reg_clk` flops at the head of chain 7; the shift simulation passes on every final netlist | `make check-scan-shift` on the final netlists of `tag_bank_route_5`, `conflict_tracker_route_4` and `snoop_filter_route_7` |

## Using the repository

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, places `tag_bank` through global placement (with its scan chains) with the flow's own checks, runs `signoff run --early` on every level, and holds the placed bank and the flow settings to the floorplan and scan targets. The three levels' function runs (four threads each) and the three flow and early sign-off chains run side by side, and each step's log is under `build/ci`.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | Every level from synthesis to GDS and the partitions' views (the two partitions side by side), `signoff run` on the partitions while the top is built, then on the top, then the own checks. It takes hours and runs outside CI |
| `make final-LEVEL` | Synthesis to GDS of a level (stages `synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`) under `build/` |
| `make abstracts-LEVEL` | LEF and Liberty of a routed partition, one session a corner |
| `make model` | Both Murphi protocol models (outside CI) |
| `make bench`, `make mutants` | The testbench and mutant runs through `signoff` |
| `make checks` | The project's own checks (`scripts/checks.mk`): four-state simulation, floorplan, SLVT share, idle power and gating share, bench figures, IR share, scan shift on the final netlists, flat timing |

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere.
Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the implementation specification (partitions, pipeline, credits, clocks, resets, floorplan, RTL freeze).
- `doc/interface.rst`: ports, formats, decisions, orders and registers, enough to verify from.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/implementation.rst`: the flow, floorplan, power grid and port budgets.
- `doc/protocol_models.rst`: the Murphi models and what they found.

## Closed and open

Closed: specification, interface note, review table (35 findings), protocol models, RTL of every unit (frozen, with five later changes and their reasons), the testbench against it (coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation on every final netlist, the port changes that the ECO what-if asked for (finding 33), every level placed at 850 MHz with positive slack at the slow corner, the bank signed off (`runs/tag_bank_route_4.rst`), the tracker signed off with its clock ECO (`runs/conflict_tracker_route_5.rst`), the top built by make to GDS with every sign-off check but the `scan_en` limit met, `levels` included (`runs/snoop_filter_route_12.rst`), the ECO what-if met after repair of the top's cells (`runs/snoop_filter_ecowhatif_5.rst`), flat setup and hold met (`runs/snoop_filter_flatgap_1.rst`), a whole sign-off run at every level, and one `make signoff` from a clean checkout (`runs/make_signoff_1.rst`).

Open:

- `tag_bank`: signed off: `SIGNOFF PASS tag_bank: 27 passed` (run `tag_bank_route_5`). Utilization is 52.5% against 52%.
- The top (run `snoop_filter_route_12`): `set_max_delay` of 9.408 ns on `scan_en` into the register port's 66 `reg_clk` flops, against the specification's 1 ns limit, which is listed as misstated for that static signal (`signoff/pending`, `runs/snoop_filter_route_5.rst`).
- Flat timing across the hierarchy: 174 pins inside the partitions over their 320 ps slew limit at the slow corner (up to 612.0 ps), hold buffers behind partition inputs that a top driver feeds over a long wire. The partitions' views carry no slew limit on their inputs, so neither the top's repair nor its sign-off sees them. A scratch top built on views with a 100 ps limit on every partition input left no pin over its limit, but missed setup by 30.1 ps from `u_bank1` into the tracker, with the bank's clock 71.5 ps later than in `snoop_filter_route_12`; that balance must be looked at before the limit goes into the flow (`runs/snoop_filter_flatgap_1.rst`, `runs/snoop_filter_slewtrial_1.rst`).
- The views' clock-to-output arcs are written at no clock-pin slew and serve setup and hold with one table; with the bank clock repeaters next to the pins, the worst path from `u_bank1/result_valid` into the tracker reads +14.1 ps on the views and +7.5 ps flat (21.2 ps apart on `snoop_filter_route_11`), and hold from a partition output can read up to about 25 ps better at the top than flat.
- `make signoff` from a clean checkout is on record for commit `253a9f1` only (`runs/make_signoff_1.rst`), not for this session's tracker clock ECO, views and top clock changes.
- The ECO what-if meets by 2.7 ps on placement estimates after repair (`snoop_filter_ecowhatif_6`); the ECO itself must time and repair on the routed database.
- A BIConflict behind a new request in the input or skid register whose bank queue is full still waits (Design review, finding 14).
- Mutants that survive the default draw, all at levels that pass the bar (tracker 30 of 30 caught, bank 29 of 30 with one set aside, top 29 of 30 in `ci_dry_10`): a SECDED decoder column compare with one syndrome bit stuck at 1 (bank and top), and at the bank `core_rst_n` stuck at 1 on the reset of `result_victim_hosts`. A Yosys SAT proof shows that each SECDED mutant changes the decoded data only when the error is uncorrectable, and the bank gates every use of that data then. The lost reset cannot reach the tracker, because the top masks every bank result with its `result_valid`, which rises only after a load of that register. These are arguments, and the mutant check did not prove them. The second draw at the tracker (`--seed 2`) still catches 24 of 30, under the bar of 85%. A test added this session (a request to the line at each offset from 0 to 16 cycles after its entry's last BIRsp) catches none of the six survivors. For each, the reading of the RTL finds no sequence of legal inputs on which it changes a port: for three of them Yosys runs in a scratch folder (not committed) proved it (`tm_class[0]` stuck at 1 changes no register, `result_victim && result_ecc_uncorrectable` is never 1 at the bank, and `wr_match` is 0 whenever `wr_valid` is), and for the others (the upper replay register file's write clock inverted, a write-data bit flipped while idle, `replay_entry` reloaded every cycle) these are arguments only. Reaching the bar on this draw needs a decision by the block owner.
- `duplicates` lists one repeated fill loop in the testbench tasks; it is left as it is.
- The two partition configurations repeat most of their settings, which a shared file could hold.
