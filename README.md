# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter top level after routing (snoop_filter_route_16): partitions u_bank0 to u_bank3 and u_tracker, the top's cells, routing by layer and pins by bus](runs/images/snoop_filter_top.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17), which the top's limits now hold as a goal.
The outline follows from the partitions, sized for their utilization targets after routing, and from gaps of about 10 um and channels of 11.8 um between them (Snoop filter specification, Floorplan).
Ten RTL changes came after the freeze, each with its reason from a report, a review finding or a failing test (Snoop filter specification, RTL freeze).
The last four (commit `ecfc152`, `runs/snoop_filter_faults_1.rst`) mend a hang within the 54-request limit (a release now needs no credit, and the tracker offers a replay only while an entry is free), a register access from the unreset register port at power-up, read data changing under its crossing after a core reset, and an OCCUPANCY highest field below the in-use field. Each has a test in the testbench that fails on the RTL before the change and passes after it. The protocol models carry the release rule (Protocol models, Releases).

Every level was then built again from synthesis on a new machine, with the RTL of commit `ecfc152` and the flow of commit `a9dcf70` for the partitions and commit `6b594ea` for the top (`runs/snoop_filter_route_16.rst`), and the sign-off command ran whole on each:

- `tag_bank` is signed off (`SIGNOFF PASS tag_bank: 27 passed`, `tag_bank_route_8`): setup +15.4 ps, hold +10.9 ps, utilization 51.7%, every figure as in `tag_bank_route_7`.
- `conflict_tracker` is **not signed off** (`SIGNOFF OPEN conflict_tracker: 24 passed; open: slack, clocks, electrical`, `conflict_tracker_route_12`, the first tracker built from synthesis with the clock ECO's leaf splits alone, utilization 50.0%): setup -2.6 ps at one clock gate enable, hold +9.9 ps, 2 pins over the 320 ps slew limit (327.5 ps), and port register skew 99.0 ps at the slow corner against 58.8 ps (68 registers over). Each miss is listed in `signoff/pending` with its figure.
- `snoop_filter` is **not signed off** (`snoop_filter_route_16`, on the views of `tag_bank_route_8` and `conflict_tracker_route_12`): `SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels` from the run that read `signoff/pending` before its top rows were written; with them, `signoff run --only slack,electrical,clocks` gives `SIGNOFF PARTIAL snoop_filter: open: slack, clocks, electrical`, so every miss is listed. Global routing ends with an overflow of 58 that detailed routing clears, and routing, DRC, LVS, equivalence, crossings, gate-level simulation, IR drop (1.48%), coverage and mutants (29 of 30) pass. `make signoff` from a clean checkout of `a9dcf70` had failed the top on 58 slew pins (up to 1.22 ns), setup -116.8 ps, hold -99.6 ps and port register skew 317.0 ps. Its cause was a clock net: the strips between the partitions and the die edge were meant to be closed to global routing, but stayed open, and the level-1 clock net to the west port registers ran about 500 um round `u_bank0` through them. The flow now closes them by routing obstructions, and routes again the nets round the routing violations that the hold repair then left in the crowded west channel (471, then 0). What remains: setup -48.4 ps at 7 bank-result inputs of the tracker (the partitions' clock pins, set after the tree from placement parasitics, drift apart in routing), hold -8.5 ps at one request input at the fast corner and 2 clock gate pins at 325.1 ps of slew, both on a 170 um leaf net of the ungated branch, 8 data pins over the slew limit at the slow corner (up to 330.6 ps), port register skew 66.1 ps at the slow corner (the typical and fast corners pass), and the 8 `scan_out` ports without buffers. Each is listed in `signoff/pending` with its figure and cause.
- The ECO revision was not run on this base. Its last run, on the base of `snoop_filter_route_15` (`runs/snoop_filter_eco_1.rst`), put the 98 memory-controller pins on the south edge with 1.64% of the top's cells added or moved, met the memory-controller paths at 590 ps, and missed the `m2s_req` inputs by 71.7 ps and their hold by 35.0 ps. The what-if on this base's tree (`make whatif-snoop_filter`) fails: after repair of the top's cells `mc_req` out -34.2 ps and `m2s_req` in -34.1 ps at 590 ps (estimates).

`make checks` on these builds, run as its steps: the four-state simulation (14 outputs known from cycle 1), the floorplan checks (top, bank 51.7%, tracker 50.0%), SLVT share (0%), idle power (1.31 mW against 33.70 mW, 3.9%), gating share (bank 97.2%, tracker 96.1%, top 98.3%), bench figures, IR share (VSS 1.479% + 0.526% = 2.005%, VDD 1.396% + 0.504% = 1.900%, against 3%) and scan shift at every level pass; flat timing fails (setup -46.5 ps, hold -13.7 ps, 10 slew pins), as listed in `signoff/pending`.
The CI dry run on commit `e9e15e8` (`ci_dry_26`, 10 passed, 0 failed in 11 min 56 s) predates this change; the dry run on this commit is in the run table as `ci_dry_27`.
`make signoff` ran from a clean checkout of commit `253a9f1` (`runs/make_signoff_1.rst`), and of `a9dcf70` elsewhere with the failures above; the builds here ran the same stages through `make abstracts-LEVEL` and `make final-snoop_filter` in one checkout, so `make signoff` from a clean checkout of this commit has not run.
Figures come from the builds named above and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000, with at most 54 new requests outstanding | `snoop_filter_route_16` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `snoop_filter_route_16` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `snoop_filter_route_16` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +15.4 ps | `tag_bank_route_8` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.9 ps | `tag_bank_route_8` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -2.6 ps at one clock gate enable | `conflict_tracker_route_12` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +9.9 ps | `conflict_tracker_route_12` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 99.0 ps (slow corner, 68 registers over), 89.1 ps typical, 80.9 ps fast; clock slew within 60 ps | `conflict_tracker_route_12` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup -48.4 ps at 7 endpoints (slow corner, bank result to the tracker), hold -8.5 ps at 1 endpoint (fast corner, a request input); 8 pins over the 320 ps slew limit at the slow corner, 2 at the typical and fast ones | `snoop_filter_route_16`, `runs/snoop_filter_route_16.rst` |
| `snoop_filter` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | port skew 66.1 ps at the slow corner (28 of 481 over), within the limit at the typical and fast ones; clock slew 44.4 ps (typical corner) | `snoop_filter_route_16` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 58 after global routing, 0 after detailed routing, 0 after the hold repair's nets were routed again | `snoop_filter_route_16` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | after repair of the top's cells `mc_req` out -34.2 ps, `m2s_req` in -34.1 ps, hold +8.2 ps; before repair -280.7 ps at `mc_req` out (estimates) | `make whatif-snoop_filter` on the tree of `snoop_filter_route_16` |
| Bank utilization after routing (to the nearest percent) | 52% | 51.7% | `tag_bank_route_8` |
| Tracker utilization after routing (to the nearest percent) | 50% | 50.0% | `conflict_tracker_route_12` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.3% | `make check-gating` on the final netlists of `tag_bank_route_8`, `conflict_tracker_route_12` and `snoop_filter_route_16` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.83 um channels, gaps of 9.97 um (bank to tracker) and 9.95 um (tracker to bank) | floorplan of `snoop_filter_route_16` (`make check-floorplan-top`) |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.27% (`tag_bank_route_8`), tracker 0.53% (`conflict_tracker_route_12`), top 1.48% (`snoop_filter_route_16`); `make check-ir`: VSS 1.479% + 0.526% = 2.005% and VDD 1.396% + 0.504% = 1.900% against 3% | sign-off of each level |
| Idle standard-cell power | at most 15% of full load | 1.31 mW idle against 33.70 mW under the workload, 3.9% (the top's final netlist with the partitions', activity from the RTL) | `make check-power` on `snoop_filter_route_16` |
| Flat timing across the hierarchy | slack at least 0, slew within the cells' limits | setup -46.5 ps (slow corner, the views read -48.4 ps), hold +24.4 ps (slow) and -13.7 ps (fast, the views read -8.5 ps); 10 pins over their slew limit at the slow corner and 2 at the fast one | `make check-flat-timing` on `snoop_filter_route_16` |
| Scan chains | balanced, every flop | bank 1337 and 1336, tracker 8 x 732/733, top 8 x 2717/2718 through the partitions with one lockup latch, `reg_clk` flops at the head of chain 7; the shift simulation passes on every final netlist | `make check-scan-shift` on the final netlists of `tag_bank_route_8`, `conflict_tracker_route_12` and `snoop_filter_route_16` |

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

Closed: specification, interface note, review table (35 findings), protocol models (with the input stage and the release rule), RTL of every unit (frozen, with ten later changes and their reasons, the last four mending the faults of `runs/snoop_filter_faults_1.rst`), the testbench against it (coverage and mutants pass at every level and run in CI, and each of the four faults has a test that fails without its mend), scan chains at every level with their shift simulation on every final netlist, the bank signed off at 51.7% (`tag_bank_route_8`), a whole sign-off run at every level on the mended RTL and the present flow, the first ECO run on a base of an earlier flow (`runs/snoop_filter_eco_1.rst`), CI with its steps side by side (18 min 51 s in `ci_dry_24`, 23 min 41 s under load in `ci_dry_25`), and one `make signoff` from a clean checkout of an earlier commit (`runs/make_signoff_1.rst`).

Open:

- `conflict_tracker` (`conflict_tracker_route_12`): setup -2.6 ps at one clock gate enable, 2 pins at up to 327.5 ps of slew, and port register skew 99.0 ps at the slow corner. The port skew has had four attempts (`runs/conflict_tracker_route_7.rst`): the late registers hang below clock gates far from them.
- `snoop_filter` (`snoop_filter_route_16`, `runs/snoop_filter_route_16.rst`): setup -48.4 ps at 7 bank-result inputs of the tracker, since the partitions' clock pins, set after the tree from placement parasitics, come out of routing with the tracker's 32.7 ps before the bank's instead of 62.7 ps after it; hold -8.5 ps at a request input and 325.1 ps of slew at two clock gates, both on the 170 um leaf net that reaches the request input registers' gates in the west channel; 8 data pins over the slew limit, not examined; port register skew 66.1 ps at the slow corner, from the level-1 clock net along the crowded west channel; the 8 `scan_out` ports without buffers. A round of port register clock changes on the routed database was tried and dropped (its routing left 6 violations, and its timer missed the new nets' parasitics).
- The ECO revision has not run on the present base; on the base of `snoop_filter_route_15` the `m2s_req` inputs missed by 71.7 ps at 590 ps and their hold by 35.0 ps. The what-if on the present tree misses by 34.2 ps at `mc_req` out and 34.1 ps at `m2s_req` in after repair (estimates).
- Flat timing fails with the views' misses (setup -46.5 ps flat against -48.4 ps in the views, hold -13.7 ps against -8.5 ps) and 10 slew pins. The gap between the views and flat timing path by path, the hand-off views target and release 1.0 are not done.
- `make signoff` from a clean checkout of this commit has not run; it is on record for commit `253a9f1` (`runs/make_signoff_1.rst`), and it does not yet run the ECO revision.
- The mean insertion delay at the top's registers is 798.9 ps after the tree of `snoop_filter_route_16` (placement estimates), and was not cut.
- The reference model of the testbench forwards a BIConflict whose lookup finds a double-bit error without poison, where the interface note says that the filter sets it; no test reaches that case.
- The message model shows the old release rule's hang only at a size that takes 494 s, past the five-minute bound of `make model`, so it is not in `make model-faults`, and the mended rule's liveness proof at that size did not finish (Protocol models, Releases). With one BISnp credit the model deadlocks with no replay at all while a host holds the only credit on a BISnp that it cannot act on; the specification's derivation of the traffic limit assumes that the hosts return credits, and whether the interface note must require it is open.
- Mutants. Default draw: tracker 28 of 30, bank 29 of 30, top 29 of 30. The second draw at the tracker (`--seed 2`) caught 23 of 30 before this change and was not run again; `runs/conflict_tracker_mutant_proof_1.rst` argues its survivors.
- The traffic limit leaves the replay slots above 54 unused, so the 128 slots are larger than the limit can fill.
- FLW message numbers repeat between some scripts, and the two partition configurations repeat most of their settings, which a shared file could hold.
