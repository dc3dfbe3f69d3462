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

Every level now has a routed database and a GDS, and a whole `signoff run` has been recorded at every level:

- `tag_bank` is signed off (`SIGNOFF PASS`, run `tag_bank_route_5`, `runs/tag_bank_route_4.rst`).
- `conflict_tracker` routes to 0 violations in 27 to 41 minutes, where it had not finished in 7 hours, since its clock trees no longer take the tree builder's double-spacing rule, and the repair after global routing runs on it again (`runs/conflict_tracker_route_3.rst`). Its whole run `conflict_tracker_route_4` passes setup (+5.0 ps), hold (+2.0 ps), data slew, DRC, LVS, IR, power, equivalence, the RTL comparison, gate-level simulation, coverage and mutants. Open: port register skew of 64.4 ps against 58.8 ps at 28 key registers of one entry behind one late leaf, and 15 clock pins over the slew limit at the typical corner.
- `snoop_filter`: its GDS merges the top's routed database with both partitions' GDS, and its whole run `snoop_filter_route_4` is recorded: `SIGNOFF FAIL`, 19 passed, with a pending row for each miss (`runs/snoop_filter_route_3.rst`). The top was placed and routed on the tracker's clock-tree view, from the top netlist before commit `2f9834d` (a rewrite with the same function), outside the make stamps; it must be rebuilt by make on the routed partitions' views. Its misses: 485 data pins over the slew limit, hold down to -22.7 ps at 66 to 91 endpoints, setup -14.0 ps at one clock gate enable, port register skew up to 67.2 ps, 49 clock pins over the slew limit, `scan_en` with no port buffer, static IR drop of 7.99% on VSS at the root clock gates, 68 unbounded scan-enable paths into the register port, the tracker LEF it was routed with, DRC markers in its power grid on M6 to M8 (width and V8 spacing), the banks' scan inputs in equivalence and the RTL comparison, and the tracker's own run, which has not passed.

Own checks on this session's data (`make check-...` on the final databases and the sign-off runs named in the table): the four-state simulation, the floorplan (utilization, channels, aspect), SLVT share, scan shift at every level, the bench figures, idle power (3.6%) and gating share pass. Flat timing across the hierarchy fails (setup -63.3 ps at the slow corner, hold -13.4 ps at the fast corner), and the IR share fails on VSS (top 7.992% plus tracker 0.501% against 3%; VDD 1.938% passes).
CI dry runs on clean clones with an empty HOME: `e49bed1`, 10 passed, 0 failed in 46 min 58 s (`ci_dry_10`); `a2d4edb`, 10 passed, 0 failed in 52 min 16 s beside the top's sign-off run (`ci_dry_11`). The last commit differs from `a2d4edb` in the top's sign-off configuration (one entry taken back to its state of `d7811cf`), the pending rows and the records.
Figures come from commits `a1e046c` to `a2d4edb` and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `tag_bank_route_4` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_4` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_4` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | +7.7 ps | `runs/tag_bank_route_4.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.5 ps | `runs/tag_bank_route_4.rst` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | +5.0 ps | `conflict_tracker_route_4`, `runs/conflict_tracker_route_3.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +2.0 ps | `conflict_tracker_route_4` |
| `conflict_tracker` clock tree | port skew at most 58.8 ps, clock slew at most 60 ps | 64.4 ps at 28 registers; 106.1 ps at 15 pins (typical corner) | `conflict_tracker_route_4` |
| `snoop_filter` setup and hold slack, routed | at least 0 | setup -14.0 ps (one clock gate enable), hold -10.9 ps at the slow corner and -22.7 ps at the fast corner (bank results into the result buffers, `m2s_req_data` port registers), 485 slew pins | `snoop_filter_route_4`, `runs/snoop_filter_route_3.rst` |
| `snoop_filter` global route overflow, detailed route violations | 0 | 0 and 0 | `runs/snoop_filter_route_2.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | -265.1 ps at `mc_req_ready` before repair; base at 470 ps +12.9 ps, hold +19.3 ps (estimates) | `runs/snoop_filter_ecowhatif_4.rst` |
| Bank utilization after routing | 52% | 52.5% | `tag_bank_route_4` |
| Tracker utilization after routing | 50% | 49.0% | `conflict_tracker_route_4` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1%, top 98.4%, on the final netlists of `tag_bank_route_5`, `conflict_tracker_route_4` and `snoop_filter_route_4` | `make check-gating` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um channels, 9.7 um gaps | floorplan log of the top |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.26%, tracker 0.50%, top 7.99% on VSS at the root clock gates (VDD 1.48%); `make check-ir`: VSS 8.49% against 3%, VDD 1.94% | `tag_bank_route_3`, `conflict_tracker_route_4`, `snoop_filter_route_4` |
| Idle standard-cell power | at most 15% of full load | 1.22 mW idle against 33.67 mW under the workload, 3.6% (the top's final netlist with the partitions', activity from the RTL) | `make check-power` on `snoop_filter_route_4` |
| Flat timing across the hierarchy | at least 0 | func, slow corner: setup -63.3 ps (`u_tracker/track_grant` through the top into `u_bank2/wr_set`), hold +7.6 ps; func, fast corner: setup +342.6 ps, hold -13.4 ps (`m2s_req_data` into the skid register); shift: see `runs/snoop_filter_route_3.rst` | `make check-flat-timing` on `snoop_filter_route_4` |
| Scan chains | balanced, every flop | bank 1337 and 1336, tracker 8 x 732/733, top 8 x 2717/2718 through the partitions with one lockup latch; the shift simulation passes on every final netlist | `make check-scan-shift` on this session's final netlists, `runs/scan_chains_1.rst` |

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

Closed: specification, interface note, review table (35 findings), protocol models, RTL of every unit (frozen, with five later changes and their reasons), the testbench against it (coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation on every final netlist, the port changes that the ECO what-if asked for (finding 33), every level placed at 850 MHz with positive slack at the slow corner, the bank signed off (`runs/tag_bank_route_4.rst`), the tracker routed with GDS and its setup, hold and data slew met (`runs/conflict_tracker_route_3.rst`), the top's GDS and a whole sign-off run at every level (`runs/snoop_filter_route_3.rst`).

Open:

- `tag_bank`: signed off: `SIGNOFF PASS tag_bank: 27 passed` (run `tag_bank_route_5`). Utilization is 52.5% against 52%.
- `conflict_tracker` (run `conflict_tracker_route_4`): port register skew 64.4 ps against 58.8 ps at 28 key registers of `entries[4]`, and 15 clock pins up to 106.1 ps against 60 ps at the typical corner. Both come from leaves of its 532 gated clock trees. Its whole run also failed on four pending rows that nothing failed under any more; they are removed, and the run has not been repeated since.
- The top (run `snoop_filter_route_4`): the misses listed under Status, each with a pending row. The rows for DRC, equivalence, the RTL comparison and levels were written after the run and have not yet been matched by one. It must be placed and routed again by make on the routed partitions' views, with the `scan_en` port buffer, hold repair at the bank result and `m2s_req` port registers, the slew repair that the skipped repair after global routing would have made, and a look at the VSS grid under the root clock gates. The top has never been built by `make final-snoop_filter`, and `make signoff` has not run to its end from a clean checkout.
- The ECO what-if (`runs/snoop_filter_ecowhatif_4.rst`) misses by 265.1 ps at `mc_req_ready` before repair, through two HB hold cells and the wire from the south pin.
- A BIConflict behind a new request in the input or skid register whose bank queue is full still waits (Design review, finding 14).
- Mutants that survive the default draw, all at levels that pass the bar (tracker 30 of 30 caught, bank 29 of 30 with one set aside, top 29 of 30 in `ci_dry_10`): a SECDED decoder column compare with one syndrome bit stuck at 1 (bank and top), and at the bank `core_rst_n` stuck at 1 on the reset of `result_victim_hosts`. A Yosys SAT proof shows that each SECDED mutant changes the decoded data only when the error is uncorrectable, and the bank gates every use of that data then. The lost reset cannot reach the tracker, because the top masks every bank result with its `result_valid`, which rises only after a load of that register. These are arguments, and the mutant check did not prove them. The second draw at the tracker (`--seed 2`, 24 of 30 before this session's tests) has not been run again.
- `duplicates` lists one repeated fill loop in the testbench tasks; it is left as it is.
- The two partition configurations repeat most of their settings, which a shared file could hold.
