# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter top level after routing: partitions u_bank0 to u_bank3 and u_tracker, the top's cells, routing by layer and pins by bus](runs/images/snoop_filter_top.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17), which the top's limits now hold as a goal.
The outline follows from the partitions, sized for their utilization targets after routing, and from gaps of about 10 um and channels of 11.8 um between them (Snoop filter specification, Floorplan).
Six RTL changes came after the freeze, each with its reason from a report, a review finding or a failing check (Snoop filter specification, RTL freeze). The last one closes Design review finding 14: a BIConflict in the skid register now passes a new request that waits in the input register, and the transaction layer keeps at most 54 new requests outstanding, a limit derived in the specification and held by the testbench (`runs/snoop_filter_biconflict_1.rst`).

This session rebuilt the partitions at their utilization targets, with a 100 ps transition budget on every partition input, views whose check arcs are tables over the input transition and whose clock-to-output arcs hold for the clock pin's real slew, and the view's internal latency for the top:

- `tag_bank` is signed off at 51.7% (`SIGNOFF PASS tag_bank: 27 passed`, run `tag_bank_route_6`, commit `d19a269`, `runs/tag_bank_route_6.rst`): setup +15.4 ps, hold +10.9 ps, port register skew 33.2 ps, clock slew 20.0 ps, IR drop 0.27%, mutants 29 of 30.
- `conflict_tracker` was rebuilt at 50.2% (run `conflict_tracker_route_6`, commit `d19a269`, `runs/conflict_tracker_route_6.rst`) and is **not signed off**: its whole run fails the port register skew (110.7 ps against 58.8 ps at `entries[40].u_entry.key[10]`, registers that the two clock ECO rounds left late) and output setup at `bisnp_data[27]` (-1.3 ps). Both stand in `signoff/pending`. At 49.1% (`conflict_tracker_route_5`) the same flow had passed. Hold is +4.1 ps, IR drop 0.53%, and DRC, LVS, gate-level simulation and mutants pass. Its detailed routing after the first ECO round stopped with DRT-1231 at a pin of an untouched net; the ECO now releases the named net and routes again (`flow/route_eco.tcl`).
- `snoop_filter` has not been rebuilt on these partitions yet. Its last whole run, `snoop_filter_route_12` (commit `2b31153`, on the previous partitions and constraints), gave `SIGNOFF OPEN snoop_filter: 28 passed; open: sdc` with setup +7.1 ps, hold +9.3 ps, clock slew 43.2 ps, port register skew 43.4 ps and IR drop 1.22% and 1.41%. The constraints now bound `scan_en` to 1 ns from the pin like the resets, in place of the 9.4 ns that broke the specification's limit; `signoff run --early` on the new synthesized top passes the sdc check (23 of 23). The flow now splits the `scan_en` loads into groups before repair (the old flow had chained 22 buffers, 3.1 ns flat) and sets each partition's clock pin after the tree from the top registers' mean arrival, the view's latency and a skew budget (banks -35 ps, tracker +35 ps, Snoop filter specification, Clock skew budgets), in place of the tracker's fixed delay buffers (`runs/snoop_filter_ctsbalance_1.rst`). None of this has run through a whole top yet.
- The ECO what-if (`make whatif-snoop_filter`, `runs/snoop_filter_ecowhatif_5.rst`) on `snoop_filter_route_12` meets every request path after repair of the top's cells: setup +2.7 ps at `mc_req_data[55]`, hold +8.5 ps (placement estimates). Scripts for the ECO revision on the routed base are being written under `eco/` and are not in this commit.

Own checks: the floorplan check now reads the routed utilization to the nearest percent, and passes for the bank (51.7%) and the tracker (50.2%) on their new databases. Flat timing on `snoop_filter_route_12` with the committed constraints fails setup by 2,139.1 ps on the old `scan_en` chain and has 174 pins over the slew limit at the slow corner; it was not run on a rebuilt top. The other own checks ran on `snoop_filter_route_7` (commit `a4791b7`) and passed: four-state simulation, SLVT share, scan shift at every level, idle power (3.6%), gating share, IR share (VSS 1.50%, VDD 0.98%) and the bench figures.
CI dry run on a clean clone with an empty HOME: `d19a269`, 10 passed, 0 failed in 24 min 35 s with the three levels' function runs and the flow chains side by side, on a machine loaded with the tracker's sign-off and build (`ci_dry_21`; the last one before, `2778f55`, took 43 min 11 s).
`make signoff` ran once from a clean checkout, of commit `253a9f1` (`runs/make_signoff_1.rst`), and not since.
Figures come from commits `d19a269` (bank, tracker, CI) and `2b31153` (top) and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000, with at most 54 new requests outstanding | `tag_bank_route_6` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_6` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_6` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +15.4 ps | `tag_bank_route_6`, `runs/tag_bank_route_6.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.9 ps | `tag_bank_route_6` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -1.3 ps at `bisnp_data[27]` (output) at 50.2%; +7.5 ps at 49.1% (`conflict_tracker_route_5`) | `conflict_tracker_route_6`, `runs/conflict_tracker_route_6.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +4.1 ps | `conflict_tracker_route_6` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 110.7 ps (slow corner) at 50.2%; 50.3 ps at 49.1% (`conflict_tracker_route_5`) | `conflict_tracker_route_6` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup +7.1 ps (slow corner, `m2s_birsp_valid` into `birsp_arrived`, on views with derated check arcs), hold +9.3 ps (fast corner); no data slew miss | `snoop_filter_route_12`, `runs/snoop_filter_route_12.rst` |
| `snoop_filter` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 43.4 ps; clock slew 43.2 ps (typical corner) | `snoop_filter_route_12` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 (also after the hold buffers) | `runs/snoop_filter_route_5.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | after repair of the top's cells setup +2.7 ps at `mc_req_data[55]`, hold +8.5 ps; before repair -263.5 ps at `mc_req_ready` (estimates) | `snoop_filter_ecowhatif_6`, `runs/snoop_filter_ecowhatif_5.rst` |
| Bank utilization after routing (to the nearest percent) | 52% | 51.7% | `tag_bank_route_6` |
| Tracker utilization after routing (to the nearest percent) | 50% | 50.2% | `conflict_tracker_route_6` (flow) |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.4%, on the final netlists of `tag_bank_route_5`, `conflict_tracker_route_4` and `snoop_filter_route_7` | `make check-gating` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um channels, 9.96 um gaps (by the partitions' new widths; the top's floorplan has not run on them yet) | floorplan log of the top |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.27% (`tag_bank_route_6`), tracker 0.50% and 0.46% (`conflict_tracker_route_5`), top 1.22% on VSS and 1.41% on VDD (`snoop_filter_route_12`); `make check-ir`: VSS 1.50% and VDD 0.98% against 3% (`snoop_filter_route_7`) | `tag_bank_route_6`, `conflict_tracker_route_5`, `snoop_filter_route_12` |
| Idle standard-cell power | at most 15% of full load | 1.19 mW idle against 33.39 mW under the workload, 3.6% (the top's final netlist with the partitions', activity from the RTL) | `make check-power` on `snoop_filter_route_7` |
| Flat timing across the hierarchy | slack at least 0, slew within the cells' limits | on `snoop_filter_route_12` with the committed constraints: setup -2,139.1 ps from `scan_en` (its old buffer chain against the new 1 ns bound), hold +30.2 ps (slow corner); 174 pins over their 320 ps slew limit at the slow corner. With the old constraints setup was +7.5 ps and hold +8.7 ps | `make check-flat-timing` on `snoop_filter_route_12` |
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

Closed: specification, interface note, review table (35 findings, finding 14 now fixed with its model, limit and test), protocol models (with the input stage), RTL of every unit (frozen, with six later changes and their reasons), the testbench against it (coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation on every final netlist, every level placed at 850 MHz with positive slack at the slow corner, the bank signed off at 51.7% (`runs/tag_bank_route_6.rst`), the `scan_en` constraint within the specification's 1 ns limit (early sign-off of the top), a whole sign-off run at every level, CI with its steps side by side (24 min 35 s), and one `make signoff` from a clean checkout of an earlier commit (`runs/make_signoff_1.rst`).

Open:

- `conflict_tracker` at its 50% target: port register skew 110.7 ps (limit 58.8 ps) and output setup -1.3 ps at `bisnp_data[27]` (`conflict_tracker_route_6`). The clock ECO needs a third look at the late registers of entry 40, and the threshold swaps must run again after the hold buffers.
- The top has not been rebuilt on the new partitions, constraints, `scan_en` groups and clock pin arrivals; its last whole run (`snoop_filter_route_12`) predates them. The skew budgets of the clock pins (banks -35 ps, tracker +35 ps) are the arrivals that closed `snoop_filter_route_12`; in a scratch tree step on that run's placement the bank results still read -73.2 ps into the tracker (`runs/snoop_filter_ctsbalance_1.rst`), so a rebuilt top may not close them.
- Flat timing and the gap between the views and flat timing, path by path, have not been measured on a top built with the input transition limit; the flat check now writes the boundary slacks for it (`boundary.txt`).
- The mean insertion delay at the top's registers is about 836 ps (placement estimates). It follows the banks' branch (about 262 ps to the root gates, 165 ps of repeated wire, 370 ps inside the bank), and was not cut.
- `make signoff` from a clean checkout is on record for commit `253a9f1` only.
- The ECO revision (pin move, 590 ps budgets, repair on the routed base, its own sign-off), the hand-off views and the release are not done; the what-if meets by 2.7 ps on placement estimates.
- Mutants. Default draw: tracker 26 of 30 (the bar, no margin), bank 29 of 30 (`tag_bank_route_6`), top 29 of 30. The survivors at the bank and top are a SECDED decoder column compare with one syndrome bit stuck at 1 and, at the bank, `core_rst_n` stuck at 1 on the reset of `result_victim_hosts`, both argued to be unreachable. The tracker lost mutants in replay-slot logic when the testbench took on the limit of 54 outstanding requests, because slots above 53 are then never used. The second draw at the tracker (`--seed 2`) catches 23 of 30, under the bar of 26. For its seven survivors `runs/conflict_tracker_mutant_proof_1.rst` gives Yosys proofs for three, proofs in part with an argument for three more, and an argument only for the inverted write clock of the upper replay register file (a read of a slot in the cycle after its write sees the new data with either clock). Reaching the bar on that draw needs a decision by the block owner.
- The traffic limit leaves the replay slots above 54 unused, so the 128 slots are larger than the limit can fill.
- The protocol model's passing run of the input stage has one host and no host writes; the two-host run with the fix did not finish in 300 s (Protocol models). `make model-faults` reported a different first error once in seven runs of `pipeline_issue_gap`.
- The two partition configurations repeat most of their settings, which a shared file could hold.
