# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter top level after routing (snoop_filter_route_12, on the previous partitions): partitions u_bank0 to u_bank3 and u_tracker, the top's cells, routing by layer and pins by bus](runs/images/snoop_filter_top.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17), which the top's limits now hold as a goal.
The outline follows from the partitions, sized for their utilization targets after routing, and from gaps of about 10 um and channels of 11.8 um between them (Snoop filter specification, Floorplan).
Six RTL changes came after the freeze, each with its reason from a report, a review finding or a failing check (Snoop filter specification, RTL freeze). The last one closes Design review finding 14: a BIConflict in the skid register now passes a new request that waits in the input register, and the transaction layer keeps at most 54 new requests outstanding, a limit derived in the specification and held by the testbench (`runs/snoop_filter_biconflict_1.rst`).

The partitions were rebuilt at their utilization targets, with a 100 ps transition budget on every partition input, views whose check arcs are tables over the input transition and whose clock-to-output arcs hold for the clock pin's real slew, and the view's internal latency for the top:

- `tag_bank` is signed off at 51.7% (`SIGNOFF PASS tag_bank: 27 passed`, run `tag_bank_route_6`, commit `d19a269`, `runs/tag_bank_route_6.rst`): setup +15.4 ps, hold +10.9 ps, port register skew 33.2 ps, clock slew 20.0 ps, IR drop 0.27%, mutants 29 of 30.
- `conflict_tracker` at 50.2% is **not signed off**. Its latest whole run, `conflict_tracker_route_8` (commit `618a45b`, `runs/conflict_tracker_route_7.rst`), gives `SIGNOFF FAIL conflict_tracker: 25 passed; failed: slack; open: clocks`: 8 of 180 outputs miss their budget, the worst by 5.7 ps at `bisnp_data[24]`, and the port register skew is 108.9 ps against 58.8 ps (190 registers over), both in `signoff/pending`. Internal setup, hold (+5.3 ps), DRC, LVS, equivalence, gate-level simulation, IR drop, coverage and mutants pass. The late registers hang below clock gates that sit far from them; four clock ECOs have not closed it (`conflict_tracker_route_6`: 110.7 ps; buffer copies halfway, `conflict_tracker_route_7`: 153 ps by the flow's timer; copies beside the buffer, `conflict_tracker_route_8`: 108.9 ps; clock gate copies in a scratch repair, dropped when their enables missed setup by 177.0 ps). At 49.1% (`conflict_tracker_route_5`) the same flow had passed.
- `snoop_filter` is **not signed off**, and no top has been routed on the rebuilt partitions. The first build (`runs/snoop_filter_route_13.rst`) overflowed in the west channel by 266 and stopped with 18 unplaceable repair buffers. The fix of Design review finding 14 puts a second 96-bit bus out of the input stage, and the scan chains, stitched in the order of an earlier placement, crossed that channel wherever the main placement had moved their flops. The top now stitches its chains after the main placement, moves cells off the partitions before legalizing and closes the strips along the die edge to global routing (commit `7a8e238`). A scratch trial then reached global routing without overflow (508 nets across the channel, against 628). The build on the views of `conflict_tracker_route_8` (`snoop_filter_route_14`, `runs/snoop_filter_route_14.rst`) routed globally without overflow, but its repair at global route ended at setup -105.5 ps and hold -118.5 ps (estimates), where a trial on the previous tracker views had ended at +8.7 ps; the cause is not found. The stage then stopped at its last parasitic estimate (EST-0005) after an incremental route had left an overflow of 1 in two routing cells; the stage now routes the design again in that case, which worked in the rerun, and the build was in detailed routing at this commit. The last whole top run remains `snoop_filter_route_12` (commit `2b31153`, previous partitions and constraints, `SIGNOFF OPEN`, setup +7.1 ps, hold +9.3 ps).
- The constraints bound `scan_en` to 1 ns from the pin like the resets; `signoff run --early` on the synthesized top passes the sdc check (23 of 23). Each partition's clock pin is set after the tree from the top registers' mean arrival, the view's latency and a skew budget (banks -35 ps, tracker +35 ps, Snoop filter specification, Clock skew budgets); in `snoop_filter_route_14` the tree step set them with 0 to 8 delay buffers, and the top's registers arrive at 868.2 ps on average (placement estimates).
- The ECO revision's scripts are in `eco/` (`make eco-snoop_filter`, `signoff/snoop_filter_eco.toml`). They ran once, in a scratch folder on a copy of `snoop_filter_route_12`'s database: 0 routing violations, 1.45% of the top's cells added or moved, request paths met at 590 ps after repair. They have not run on a base built by the present flow, and the ECO's sign-off has not run whole.

Own checks: the floorplan check reads the routed utilization to the nearest percent and passes for the bank (51.7%) and the tracker (50.2%). Flat timing has not run on a top built with the input transition limit; on `snoop_filter_route_12` with the committed constraints it fails setup by 2,139.1 ps on the old `scan_en` chain and has 174 pins over the slew limit at the slow corner. The other own checks ran on `snoop_filter_route_7` (commit `a4791b7`) and passed: four-state simulation, SLVT share, scan shift at every level, idle power (3.6%), gating share, IR share (VSS 1.50%, VDD 0.98%) and the bench figures.
CI dry run on a clean clone with an empty HOME: commit `ce6b856`, 10 passed, 0 failed in 23 min 28 s beside the top's build and a scratch tracker repair (`ci_dry_23`; `ci_dry_22` on `18ab5d9`: 20 min 57 s).
`make signoff` ran once from a clean checkout, of commit `253a9f1` (`runs/make_signoff_1.rst`), and not since.
Figures come from commits `d19a269` (bank), `618a45b` (tracker), `7a8e238` (top builds and trials of this session), `ce6b856` (CI) and `2b31153` (last whole top run) and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000, with at most 54 new requests outstanding | `tag_bank_route_6` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_6` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_6` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +15.4 ps | `tag_bank_route_6`, `runs/tag_bank_route_6.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.9 ps | `tag_bank_route_6` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -5.7 ps at `bisnp_data[24]` (8 of 180 outputs); internal +19.1 ps; -1.3 ps in `conflict_tracker_route_6`, +7.5 ps at 49.1% (`conflict_tracker_route_5`) | `conflict_tracker_route_8`, `runs/conflict_tracker_route_7.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +5.3 ps | `conflict_tracker_route_8` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 108.9 ps (slow corner, 190 registers over), clock slew 53.1 ps (typical corner); 110.7 ps in `conflict_tracker_route_6`, 50.3 ps at 49.1% (`conflict_tracker_route_5`) | `conflict_tracker_route_8` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup +7.1 ps (slow corner, `m2s_birsp_valid` into `birsp_arrived`, on views with derated check arcs), hold +9.3 ps (fast corner); no data slew miss | `snoop_filter_route_12`, `runs/snoop_filter_route_12.rst` |
| `snoop_filter` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 43.4 ps; clock slew 43.2 ps (typical corner) | `snoop_filter_route_12` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 (also after the hold buffers) | `runs/snoop_filter_route_5.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | after repair of the top's cells setup +2.7 ps at `mc_req_data[55]`, hold +8.5 ps; before repair -263.5 ps at `mc_req_ready` (estimates) | `snoop_filter_ecowhatif_6`, `runs/snoop_filter_ecowhatif_5.rst` |
| Bank utilization after routing (to the nearest percent) | 52% | 51.7% | `tag_bank_route_6` |
| Tracker utilization after routing (to the nearest percent) | 50% | 50.2% | `conflict_tracker_route_8` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.4%, on the final netlists of `tag_bank_route_5`, `conflict_tracker_route_4` and `snoop_filter_route_7` | `make check-gating` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.83 um channels, gaps of 9.97 um (bank to tracker) and 9.95 um (tracker to bank) | floorplan of `snoop_filter_route_14` |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.27% (`tag_bank_route_6`), tracker 0.53% and 0.53% (`conflict_tracker_route_8`), top 1.22% on VSS and 1.41% on VDD (`snoop_filter_route_12`); `make check-ir`: VSS 1.50% and VDD 0.98% against 3% (`snoop_filter_route_7`) | `tag_bank_route_6`, `conflict_tracker_route_8`, `snoop_filter_route_12` |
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
- `doc/integration.rst`: for the chip team: clocks, resets, port budgets, pins, power, scan and the two revisions.

## Closed and open

Closed: specification, interface note, review table (35 findings, finding 14 now fixed with its model, limit and test), protocol models (with the input stage), RTL of every unit (frozen, with six later changes and their reasons), the testbench against it (coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation on every final netlist, every level placed at 850 MHz with positive slack at the slow corner, the bank signed off at 51.7% (`runs/tag_bank_route_6.rst`), the `scan_en` constraint within the specification's 1 ns limit (early sign-off of the top), a whole sign-off run at every level, CI with its steps side by side (20 min 57 s in `ci_dry_22`), and one `make signoff` from a clean checkout of an earlier commit (`runs/make_signoff_1.rst`).

Open:

- `conflict_tracker` at its 50% target (`conflict_tracker_route_8`): port register skew 108.9 ps (limit 58.8 ps) and 8 outputs short by up to 5.7 ps at `bisnp_data[24]`. The port skew has had three attempts (two clock ECO rounds alone; buffer copies halfway; buffer copies beside the buffer, `runs/conflict_tracker_route_7.rst`): the registers left late hang below clock gates far from them, where one buffer still drives the whole distance. A fourth, in a scratch folder, copied the clock gate itself for the far half; the copies' enables then missed setup by up to 177.0 ps, and it was dropped (`runs/conflict_tracker_route_7.rst`). The outputs got worse after the swaps were repeated after the hold buffers, whose 15 ps margin in the flow read them as met.
- The top is not routed on the rebuilt partitions (`snoop_filter_route_14` runs again after EST-0005 at the end of global routing). Its sign-off, flat timing, the gap between the views and flat timing path by path (the flat check writes `boundary.txt` for it) and whether the skew budgets of the clock pins (banks -35 ps, tracker +35 ps) close on it are all open. A scratch tree step on `snoop_filter_route_12`'s placement read the bank results at -73.2 ps into the tracker with those budgets (`runs/snoop_filter_ctsbalance_1.rst`).
- The mean insertion delay at the top's registers is 868.2 ps after the tree of `snoop_filter_route_14` (placement estimates). It follows the banks' branch (about 262 ps to the root gates, 165 ps of repeated wire, 370 ps inside the bank), and was not cut.
- `make signoff` from a clean checkout is on record for commit `253a9f1` only.
- The ECO revision has its scripts (`eco/`) but no run on a base of the present flow, no whole sign-off and no before-and-after record; the hand-off views target and release 1.0 are not done. `doc/integration.rst` is written for the chip team from the constraints and scripts, without signed-off figures.
- Mutants. Default draw: tracker 26 of 30 (the bar, no margin), bank 29 of 30 (`tag_bank_route_6`), top 29 of 30. The survivors at the bank and top are a SECDED decoder column compare with one syndrome bit stuck at 1 and, at the bank, `core_rst_n` stuck at 1 on the reset of `result_victim_hosts`, both argued to be unreachable. The tracker lost mutants in replay-slot logic when the testbench took on the limit of 54 outstanding requests, because slots above 53 are then never used. The second draw at the tracker (`--seed 2`) catches 23 of 30, under the bar of 26. For its seven survivors `runs/conflict_tracker_mutant_proof_1.rst` gives Yosys proofs for three, proofs in part with an argument for three more, and an argument only for the inverted write clock of the upper replay register file (a read of a slot in the cycle after its write sees the new data with either clock). Reaching the bar on that draw needs a decision by the block owner.
- The traffic limit leaves the replay slots above 54 unused, so the 128 slots are larger than the limit can fill.
- The protocol model's passing run of the input stage has one host and no host writes; the two-host run with the fix did not finish in 300 s (Protocol models). `make model-faults` reported a different first error once in seven runs of `pipeline_issue_gap`.
- The two partition configurations repeat most of their settings, which a shared file could hold.
