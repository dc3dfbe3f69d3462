# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter top level after routing (snoop_filter_route_15, on the mended RTL): partitions u_bank0 to u_bank3 and u_tracker, the top's cells, routing by layer and pins by bus](runs/images/snoop_filter_top.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17), which the top's limits now hold as a goal.
The outline follows from the partitions, sized for their utilization targets after routing, and from gaps of about 10 um and channels of 11.8 um between them (Snoop filter specification, Floorplan).
Ten RTL changes came after the freeze, each with its reason from a report, a review finding or a failing test (Snoop filter specification, RTL freeze).
The last four (commit `ecfc152`, `runs/snoop_filter_faults_1.rst`) mend a hang within the 54-request limit (a release now needs no credit, and the tracker offers a replay only while an entry is free), a register access from the unreset register port at power-up, read data changing under its crossing after a core reset, and an OCCUPANCY highest field below the in-use field. Each has a test in the testbench that fails on the RTL before the change and passes after it. The protocol models carry the release rule (Protocol models, Releases).

Every level was then built again from synthesis on a new machine (RTL and flow of commit `2af3518`, `runs/tag_bank_route_7.rst`, `runs/conflict_tracker_route_9.rst`, `runs/snoop_filter_route_15.rst`), and the sign-off command ran whole on each:

- `tag_bank` is signed off (`SIGNOFF PASS tag_bank: 27 passed`, `tag_bank_route_7`): setup +15.4 ps, hold +10.9 ps, port register skew 33.2 ps, clock slew 20.0 ps, IR drop 0.27%, mutants 29 of 30, utilization 51.7%, every figure as in `tag_bank_route_6`.
- `conflict_tracker` is **not signed off** (`SIGNOFF FAIL conflict_tracker: 24 passed; failed: slack, electrical; open: clocks`, `conflict_tracker_route_9`, utilization 50.4%): setup -39.9 ps at 9 endpoints behind a hold buffer, hold -45.6 ps at one scan enable pin, 6 clock buffer inputs over the 320 ps slew limit, and port register skew 234.2 ps against 58.8 ps (201 registers over). The routed block met setup and hold before the flow's clock ECO, and the gate moves and branch copies of the ECO's two rounds left its worst register 248.6 ps from the mean, against 103.2 ps before them. Two scratch repairs of the same routed block show which rules cost it (`runs/conflict_tracker_route_9.rst`): without the clock ECO (`conflict_tracker_route_10`) setup misses by 2.1 ps at one clock gate enable, the port skew is 97.9 ps and the register clock slew 73.9 ps (10 pins over 60 ps); with the leaf splits alone (`conflict_tracker_route_11`) setup misses by 2.6 ps at the same enable, hold is +9.9 ps, the port skew is 99.0 ps, the register clock slew is 55.6 ps, and 2 data pins stay over 320 ps. The flow from commit `c423002` on runs the leaf splits alone at the tracker; no tracker has been built from synthesis with it yet, and no top on such a tracker.
- `snoop_filter` is **not signed off** (`SIGNOFF FAIL snoop_filter: 25 passed; failed: slack, clocks, electrical, levels`, `snoop_filter_route_15`, on the views of `tag_bank_route_7` and `conflict_tracker_route_9`). Global routing had no overflow and detailed routing no violation, hold is met, and crossings, LVS, equivalence, gate-level simulation, IR drop, coverage and mutants pass. Setup misses by 254.7 ps at 900 endpoints: the skid register of the input stage, on a branch whose clock passes 16 delay buffers, feeds through the bank hash the enables of the queue registers' clock gates at the die centre, which see the clock 354 ps earlier. 42 pins exceed the 320 ps slew limit (up to 808.5 ps on long-wire buffers of the route stage's repair), the port register skew is 103.2 ps (250 of 481 over), and the 8 `scan_out` ports meet their chains' last flops without a buffer, since the scan stitch after the main placement removes the port buffers.
- The ECO revision ran on this base for the first time (`make eco-snoop_filter`, `runs/snoop_filter_eco_1.rst`): the 98 memory-controller pins are on the south edge (its pin check passes), 408 of the top's 24,930 cells were added or moved (1.64%), and the memory-controller paths meet at 590 ps (+89.5 ps out, +63.1 ps in). The `m2s_req` inputs miss setup by 71.7 ps at 590 ps, as they miss in the base at 470 ps (-137.3 ps) on the same queue clock gates, and their hold misses by 35.0 ps after the repair, so the ECO's own timing check fails. The ECO's whole sign-off (`signoff run signoff/snoop_filter_eco.toml`) gives `SIGNOFF FAIL snoop_filter_eco: 26 passed; failed: crossings, slack, clocks, electrical, levels`: the frozen check, LVS, DRC, equivalence and gate-level simulation pass, setup misses by 262.5 ps as in the base, hold by 28.6 ps at 52 `m2s_req` inputs (fast corner), 35 pins exceed the slew limit and the port skew is 106.8 ps. Its crossings failed only because its configuration lacked the new reset crossing, which was then added; the crossings check alone passes with it (7 of 7).

Own checks on these builds: the four-state simulation passes (14 outputs known from cycle 1), and the floorplan check passes for the bank (51.7%) and the tracker (50.4%). `make checks` on these builds: 9 passed and flat timing failed (setup -254.6 ps, the slew pins); SLVT share 0%, idle power 4.2%, gating share 98.3% at the top, IR share 2.275% on VSS against 3%, scan shift at every level and the bench figures pass.
CI dry run on a clean clone with an empty HOME: commit `1f08921`, 10 passed, 0 failed in 23 min 41 s beside three sign-off runs (`ci_dry_25`; `ci_dry_24` on `2af3518`: 18 min 51 s). After `1f08921` only the tracker's repair-stage settings, the ECO's sign-off configuration, records and documents changed, none of which CI reads.
`make signoff` ran once from a clean checkout, of commit `253a9f1` (`runs/make_signoff_1.rst`), and not since; the builds above ran the same stages through `make abstracts-LEVEL` and `make final-snoop_filter` in one checkout.
Figures come from commit `2af3518` (RTL and flow of every build above), from scratch repairs on its tracker for `conflict_tracker_route_10` and `_11`, and from the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000, with at most 54 new requests outstanding | `snoop_filter_route_15` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `snoop_filter_route_15` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `snoop_filter_route_15` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +15.4 ps | `tag_bank_route_7`, `runs/tag_bank_route_7.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.9 ps | `tag_bank_route_7` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -39.9 ps at 9 endpoints behind a hold buffer; -2.6 ps at one clock gate enable with the leaf splits alone (`conflict_tracker_route_11`, scratch) | `conflict_tracker_route_9`, `runs/conflict_tracker_route_9.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | -45.6 ps at one scan enable pin; met with the leaf splits alone | `conflict_tracker_route_9` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 234.2 ps (slow corner, 201 registers over), clock slew 58.1 ps (typical corner); with the leaf splits alone 99.0 ps (68 over) and within 60 ps | `conflict_tracker_route_9` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup -254.7 ps at 900 endpoints (slow corner, skid register to the queue clock gate enables), hold +7.5 ps (fast corner); 42 pins over the 320 ps slew limit | `snoop_filter_route_15`, `runs/snoop_filter_route_15.rst` |
| `snoop_filter` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 103.2 ps (250 of 481 over); clock slew 43.5 ps (typical corner) | `snoop_filter_route_15` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 (also after the hold buffers) | `snoop_filter_route_15` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | after repair of the top's cells setup -20.2 ps at `mc_req` out, +2.1 ps at `m2s_req` in, hold +8.8 ps; before repair -270.3 ps at `mc_req_ready` (estimates) | `make whatif-snoop_filter` on `snoop_filter_route_15` (`snoop_filter_ecowhatif_7`) |
| Bank utilization after routing (to the nearest percent) | 52% | 51.7% | `tag_bank_route_7` |
| Tracker utilization after routing (to the nearest percent) | 50% | 50.4% | `conflict_tracker_route_9` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.3% | `make check-gating` on the final netlists of `tag_bank_route_7`, `conflict_tracker_route_9` and `snoop_filter_route_15` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.83 um channels, gaps of 9.97 um (bank to tracker) and 9.95 um (tracker to bank) | floorplan of `snoop_filter_route_15` |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.27% (`tag_bank_route_7`), tracker 0.53% (`conflict_tracker_route_9`), top 1.75% (`snoop_filter_route_15`); `make check-ir`: VSS 1.749% + 0.526% = 2.275% and VDD 1.396% + 0.504% = 1.900% against 3% | sign-off of each level |
| Idle standard-cell power | at most 15% of full load | 1.43 mW idle against 34.02 mW under the workload, 4.2% (the top's final netlist with the partitions', activity from the RTL) | `make check-power` on `snoop_filter_route_15` |
| Flat timing across the hierarchy | slack at least 0, slew within the cells' limits | setup -254.6 ps (slow corner, the views read -254.7 ps), hold +10.8 ps (slow) and +5.3 ps (fast); 48 pins over their slew limit at the slow corner and 32 at the fast one | `make check-flat-timing` on `snoop_filter_route_15` |
| Scan chains | balanced, every flop | bank 1337 and 1336, tracker 8 x 732/733, top 8 x 2717/2718 through the partitions with one lockup latch, `reg_clk` flops at the head of chain 7; the shift simulation passes on every final netlist | `make check-scan-shift` on the final netlists of `tag_bank_route_7`, `conflict_tracker_route_9` and `snoop_filter_route_15` |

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

Closed: specification, interface note, review table (35 findings), protocol models (with the input stage and the release rule), RTL of every unit (frozen, with ten later changes and their reasons, the last four mending the faults of `runs/snoop_filter_faults_1.rst`), the testbench against it (coverage and mutants pass at every level and run in CI, and each of the four faults has a test that fails without its mend), scan chains at every level with their shift simulation on every final netlist, the bank signed off at 51.7% (`runs/tag_bank_route_7.rst`), a whole sign-off run at every level on the mended RTL, the first ECO run on a base of the present flow (`runs/snoop_filter_eco_1.rst`), CI with its steps side by side (18 min 51 s in `ci_dry_24`, 23 min 41 s under load in `ci_dry_25`), and one `make signoff` from a clean checkout of an earlier commit (`runs/make_signoff_1.rst`).

Open:

- `conflict_tracker` (`conflict_tracker_route_9`): setup -39.9 ps, hold -45.6 ps, 6 clock buffer inputs over 320 ps and port register skew 234.2 ps, all after the clock ECO's gate moves and branch copies, which the flow no longer runs at the tracker. With the leaf splits alone (`conflict_tracker_route_11`, scratch) the port skew (99.0 ps), one clock gate enable short by 2.6 ps and two data pins over 320 ps remain. The port skew has had four attempts (`runs/conflict_tracker_route_7.rst`): the late registers hang below clock gates far from them.
- `snoop_filter` (`snoop_filter_route_15`): setup -254.7 ps at the queue clock gate enables fed from the skid register, 42 pins over the slew limit, port register skew 103.2 ps, and the `scan_out` ports without buffers (`runs/snoop_filter_route_15.rst`). After the tree the same paths met within 0.2 ps with placement estimates; the route stage's placement and long-wire buffering lost about 250 ps there. A fix needs the queue write enables from registers beside their gates (the bank and class computed at the input register, an RTL change) or those gates clocked later; neither was tried.
- The ECO revision on that base: the `m2s_req` inputs miss by 71.7 ps at 590 ps and their hold by 35.0 ps, so its own timing check fails. Its whole sign-off ran once, before its configuration had the new reset crossing.
- Flat timing fails with the views' setup miss (-254.6 ps flat against -254.7 ps in the views) and 48 slew pins. The gap between the views and flat timing path by path, the hand-off views target and release 1.0 are not done.
- `make signoff` from a clean checkout is on record for commit `253a9f1` only, and it does not yet run the ECO revision.
- The mean insertion delay at the top's registers is 891.5 ps after the tree of `snoop_filter_route_15` (placement estimates), and was not cut.
- The reference model of the testbench forwards a BIConflict whose lookup finds a double-bit error without poison, where the interface note says that the filter sets it; no test reaches that case.
- The message model shows the old release rule's hang only at a size that takes 494 s, past the five-minute bound of `make model`, so it is not in `make model-faults`, and the mended rule's liveness proof at that size did not finish (Protocol models, Releases). With one BISnp credit the model deadlocks with no replay at all while a host holds the only credit on a BISnp that it cannot act on; the specification's derivation of the traffic limit assumes that the hosts return credits, and whether the interface note must require it is open.
- Mutants. Default draw: tracker 28 of 30, bank 29 of 30, top 29 of 30. The second draw at the tracker (`--seed 2`) caught 23 of 30 before this change and was not run again; `runs/conflict_tracker_mutant_proof_1.rst` argues its survivors.
- The traffic limit leaves the replay slots above 54 unused, so the 128 slots are larger than the limit can fill.
- FLW message numbers repeat between some scripts, and the two partition configurations repeat most of their settings, which a shared file could hold.
