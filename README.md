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

- `tag_bank` is routed on its grown die with GDS and has had its second whole sign-off run (`runs/tag_bank_route_2.rst`).
- `conflict_tracker`, reshaped to 149.58 x 89.1 um, is routed with GDS and has had its second whole sign-off run (`runs/conflict_tracker_route_2.rst`).
- The top was placed and its tree built on the tracker's clock-tree views, and its global route was still running at the end of this session (`runs/snoop_filter_place_3.rst`). It has no routed database, GDS or sign-off run.

CI dry run on `c602ab0`: 10 passed, 0 failed in 19 min 49 s. Figures come from commits `9baa9d8` to `34555f6` and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `tag_bank_route_2` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 9 cycles from idle, 8 while busy | `tag_bank_route_2` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_2` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | -30.8 ps (5 outputs) | `runs/tag_bank_route_2.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +10.5 ps | `runs/tag_bank_route_2.rst` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -53.5 ps (11 endpoints) | `runs/conflict_tracker_route_2.rst` |
| `conflict_tracker` hold slack, routed, fast corner | at least 0 | +11.5 ps | `runs/conflict_tracker_route_2.rst` |
| `snoop_filter` setup slack after the tree | at least 0 | -82.8 ps (estimate) | `runs/snoop_filter_place_3.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | -235.3 ps at `mc_req_ready`, base 470 ps -76.4 ps (estimate) | `runs/snoop_filter_ecowhatif_2.rst` |
| Bank utilization after routing | 52% | 52.5% | `tag_bank_route_2` |
| Tracker utilization after routing | 50% | 49.7% | `conflict_tracker_route_2` |
| Flops behind clock gates | at least 90% | bank 97.2%, tracker 96.1% (final netlists); top 99.1% (synthesis netlist of the previous landing) | `make check-gating-LEVEL` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um channels, 9.7 um gaps | floorplan log of the top |
| Die aspect | about 2:1 | 414.18 x 191.16 um (2.17:1) | floorplan log of the top |
| Static IR drop | partitions 1%, top 2% | bank 0.26%, tracker 0.46%; top open | `tag_bank_route_2`, `conflict_tracker_route_2` |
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

Closed: specification, interface note, review table (35 findings), protocol models, RTL of every unit (frozen), the testbench against it (12 runs pass at every level, coverage and mutants pass at every level and run in CI), scan chains at every level with their shift simulation, the port changes that the ECO what-if asked for (no port input reaches a clock gate enable, finding 33), the bank routed on its grown die.

Open:

- `tag_bank` sign-off (`runs/tag_bank_route_2.rst`): 5 outputs up to 30.8 ps short, 3 slew pins 7% over, utilization 52.5% against 52%, and its gate-level runs fail at time 0 because the tracker RTL beside the bank netlist registers its reset.
- `conflict_tracker` sign-off (`runs/conflict_tracker_route_2.rst`): 11 endpoints up to 53.5 ps short on the BISnp address path, 2 outputs 1 ps short, 18 slew pins 5% over and 10 clock pins over the TT clock slew limit.
- The top: placement that neither diverges nor gives up timing, room at the channel mouths, routing, GDS and its whole sign-off (`runs/snoop_filter_place_3.rst`). The ECO what-if still misses, now through HB hold cells on `mc_req_ready`, an early clock at the egress head flop and the head pointer's buffer chain (`runs/snoop_filter_ecowhatif_2.rst`).
- Repair on routed wires stays out of the flow (`runs/tag_bank_eco_1.rst`): detailed routing after a 15-cell repair went over the whole bank.
- Own checks run on the final partitions and passed: four-state simulation, utilization, SLVT share, gating share and scan shift. Idle power, IR share and flat timing need the top and have not run, and `make signoff` has not yet run from a clean checkout.
- A BIConflict behind a new request in the input or skid register whose bank queue is full still waits (Design review, finding 14).
- One mutant of the SECDED decoder survives at the top (syndrome bit 0 stuck at 1 in one column compare). It changes only the write data of an SRAM in cycles without a write, so no test at the ports can see it. The mutant check passes.
- The two partition configurations repeat most of their settings, which a shared file could hold.
