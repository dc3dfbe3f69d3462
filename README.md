# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![tag_bank after routing](runs/images/tag_bank_final.png)

## Status

The design is **not signed off**.
RTL freeze is declared at commit `e54f0d2` (Snoop filter specification, RTL freeze), with the outline 414.18 x 191.16 um (ratio 2.17).
The outline follows from the partitions, which were sized for their utilization targets after routing, and from gaps of 9.7 um and channels of 11.8 um between them (`runs/snoop_filter_trial_1.rst`, Snoop filter specification, Floorplan).
Five RTL changes came after the freeze, each with its reason from a report or a failing check (Snoop filter specification, RTL freeze).

Where each level stands:

- `tag_bank` is signed off (`SIGNOFF PASS`, run `tag_bank_route_5`). The repair stage now swaps cells on its last failing paths and slew pins to their LVT twins on the routed database, with no rerouting, and that took its setup slack from -30.8 ps to +7.7 ps and its slew pins from 3 to 0 (`runs/tag_bank_route_4.rst`). Its first sign-off run after that failed only on the pending rows of the mended misses, and with them removed the second passed.
- `conflict_tracker`, with the one-hot BISnp head select that answers its -53.5 ps path, was in its third detailed routing iteration when these records were written (30,508 and 11,246 violations after the first two, as in the previous session's attempt). Its figures below are those of `conflict_tracker_route_2`.
- The top was placed and routed to 0 violations on the routed bank's views and the tracker's clock-tree views (`runs/snoop_filter_route_2.rst`). After the swaps it reads -14.0 ps of setup, -24.6 ps of hold at the `m2s_req_data` port registers and 485 slew pins, all estimates at the tracker's ports. It has no GDS or sign-off run, since its merge needs the tracker's GDS.

CI dry run on `a1e046c`, the last commit with code: 10 passed, 0 failed in 51 min 58 s on a clean clone with an empty HOME, beside the tracker's routing and the bank's sign-off (`runs/runs.csv`). Figures come from commits `9baa9d8` to `a1e046c` and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `tag_bank_route_4` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_4` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_4` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +7.7 ps | `runs/tag_bank_route_4.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.5 ps | `runs/tag_bank_route_4.rst` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -53.5 ps (11 endpoints) | `runs/conflict_tracker_route_2.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +11.5 ps | `runs/conflict_tracker_route_2.rst` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup -14.0 ps (one clock gate enable), hold -24.6 ps (`m2s_req_data` port registers), 485 slew pins (estimates on the tracker's clock-tree views) | `runs/snoop_filter_route_2.rst` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 | `runs/snoop_filter_route_2.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | -265.1 ps at `mc_req_ready` before repair; base at 470 ps +12.9 ps, hold +19.3 ps (estimates) | `runs/snoop_filter_ecowhatif_4.rst` |
| Bank utilization after routing | 52% | 52.5% | `tag_bank_route_4` |
| Tracker utilization after routing | 50% | 49.7% | `conflict_tracker_route_2` |
| Flops behind clock gates | at least 90% | bank 97.2% (`tag_bank_route_4`), tracker 96.1% (`conflict_tracker_route_2`), final netlists; top 99.1% (synthesis netlist of an earlier landing) | `make check-gating-LEVEL` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um channels, 9.7 um gaps | floorplan log of the top |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.26%, tracker 0.46%; top open | `tag_bank_route_3`, `conflict_tracker_route_2` |
| Idle standard-cell power | at most 15% of full load | not measured on a final netlist | open |
| Scan chains | balanced, every flop | bank 1337 and 1336, tracker 8 x 725/726, shift simulation passes on both final netlists; top 8 chains with one lockup latch, simulated after placement only | `make check-scan-shift-LEVEL`, `runs/scan_chains_1.rst` |

## Using the repository

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, places `tag_bank` through global placement (with its scan chains) with the flow's own checks, runs `signoff run --early` on every level, and holds the placed bank and the flow settings to the floorplan and scan targets.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | Every level from synthesis to GDS and the partitions' views, then `signoff run` at every level and the own checks. It takes hours and runs outside CI |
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

Closed: specification, interface note, review table (35 findings), protocol models, RTL of every unit (frozen, with five later changes and their reasons), the testbench against it (12 runs pass at every level, coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation, the port changes that the ECO what-if asked for (finding 33), every level placed at 850 MHz with positive slack at the slow corner (bank +25.2 ps, tracker +1.3 ps, top +2.3 ps on the partitions' early views; `runs/tag_bank_route_3.rst`, `runs/snoop_filter_route_1.rst`), the bank routed with GDS, rebuilt from an empty build to the same figures, and brought to positive setup and hold and no slew misses by threshold swaps on its routed database (`runs/tag_bank_route_4.rst`), the top placed and routed to 0 violations on the routed bank's views (`runs/snoop_filter_route_2.rst`), and the ECO what-if's hold reading, which now agrees with the flow (`runs/snoop_filter_ecowhatif_4.rst`).

Open:

- `tag_bank`: signed off: `SIGNOFF PASS tag_bank: 27 passed` (`runs/tag_bank_route_4.rst`, run `tag_bank_route_5`). Utilization is 52.5% against 52%.
- `conflict_tracker`: the rebuild with the one-hot BISnp head select was in detailed routing at the end of this session, so it has no routed database, GDS or sign-off run on this machine. Its detailed routing takes about 1 h 30 min for the first iteration and over 2 h for the second with 8 threads, against 35 and 55 min with 4 threads for the bank. Its global route carries 456 mm of wire on a die of 13,300 um2 (the bank 126 mm on 10,900 um2), and the first iteration leaves 30,508 violations spread over M2 to M5. Its last figures (`runs/conflict_tracker_route_2.rst`) are from the RTL before the one-hot change.
- The top (`runs/snoop_filter_route_2.rst`): routed on the tracker's clock-tree views, it reads -14.0 ps of setup at one clock gate enable, -24.6 ps of hold at the `m2s_req_data` port registers and 485 slew pins over the limit. Threshold swaps cannot mend hold or most of the slew, and buffers on the routed top need detailed routing again. It has no GDS or sign-off run, and its route must be shown valid on the routed tracker's LEF. The repair after global routing is skipped at the tracker and the top, since it did not finish or failed there (`flow/conflict_tracker/backend.mk`, `flow/snoop_filter/backend.mk`).
- The ECO what-if (`runs/snoop_filter_ecowhatif_4.rst`) misses by 265.1 ps at `mc_req_ready` before repair, through two HB hold cells and the wire from the south pin.
- Own checks: four-state simulation, and on the bank floorplan, SLVT share, gating share and scan shift, ran on this session's data and passed. Idle power, IR share and flat timing need the top and have not run, and `make signoff` has not yet run to its end from a clean checkout.
- A BIConflict behind a new request in the input or skid register whose bank queue is full still waits (Design review, finding 14).
- Mutants that survive the default draw, all at levels that pass the bar (tracker 30 of 30 caught, bank 28 of 30, top 29 of 30): a SECDED decoder column compare with one syndrome bit stuck at 1 (bank and top), and at the bank `core_rst_n` stuck at 1 on the reset of `result_victim_hosts`. A Yosys SAT proof shows that each SECDED mutant changes the decoded data only when the error is uncorrectable, and the bank gates every use of that data then. The lost reset cannot reach the tracker, because the top masks every bank result with its `result_valid`, which rises only after a load of that register. A sweep of 14 core resets did not catch it either. These are arguments, and the mutant check did not prove them. A second draw (`--seed 2`) at the tracker caught 24 of 30, below the bar. Further tests for a third draw (27 of 30) were written but have not landed.
- The two partition configurations repeat most of their settings, which a shared file could hold.
