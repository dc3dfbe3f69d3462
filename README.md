# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 56 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![tag_bank after routing](runs/images/tag_bank_final.png)

## Status

The design is **not signed off**.
Both partitions are routed with GDS and have had one whole sign-off run each (`runs/signoff.csv`), with misses listed in `signoff/pending`.
The top is built through its clock tree on the routed partition views, and is not routed.
RTL freeze is not declared: the ECO what-if shows that the base needs RTL changes at its ports first (`runs/snoop_filter_cts_1.rst`).
Figures come from commit `0aeee2d` and the runs named beside them. Figures marked (estimate) rest on placement parasitics, abstract views or typical-only SRAM views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `tag_bank_route_1` (bench in sign-off) |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 8 cycles | `tag_bank_route_1` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 | `tag_bank_route_1` |
| `tag_bank` setup slack, routed, slow corner | at least 0 | -7.1 ps (one output) | `runs/tag_bank_route_1.rst` |
| `tag_bank` hold slack, routed, fast corner | at least 0 | +12.5 ps | `runs/tag_bank_route_1.rst` |
| `conflict_tracker` setup slack, routed, slow corner | at least 0 | -82.8 ps (260 endpoints) | `conflict_tracker_route_1` in `runs/runs.csv` |
| `snoop_filter` slack after the clock tree | at least 0 | -438 ps setup, -3.7 ps hold (estimate) | `runs/snoop_filter_cts_1.rst` |
| ECO what-if, 590 ps and south pins, after the tree | at least 0 | -208 ps at `mc_req_ready` (estimate) | `runs/snoop_filter_cts_1.rst` |
| Bank utilization | 52% | 49.7% placed, 56.4% routed | `tag_bank_route_1` |
| Tracker utilization | 50% | 47.9% placed, 59.3% routed | `conflict_tracker_route_1` |
| Flops behind clock gates | at least 90% | bank 97.0%, tracker 96.1%, top 99.1% (synthesis netlists) | `make check-gating` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | `make check-slvt` |
| Plain channels between partitions | at most 12 um | 11.8 um | `runs/snoop_filter_place_1.rst` |
| Die aspect | about 2:1 | 369.4 x 179.3 um (2.06:1) | `runs/snoop_filter_place_1.rst` |
| Static IR drop | partitions 1%, top 2% | bank 0.27%, tracker 0.43%; top not measured | `tag_bank_route_1`, `conflict_tracker_route_1` |
| Idle standard-cell power | at most 15% of full load | not measured on a final netlist | open |
| Scan chains | balanced, every flop | bank 2 x 1338, tracker 8 x 725/726, top 8 x 2695/2696; shift simulation passes after placement | `runs/scan_chains_1.rst` |

## Using the repository

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at every level, places `tag_bank` through global placement (with its scan chains) with the flow's own checks, runs `signoff run --early` on every level, and holds the placed bank and the flow settings to the floorplan and scan targets.

Other targets:

| Target | What it does |
|---|---|
| `make final-LEVEL` | Synthesis to GDS of `tag_bank` or `conflict_tracker` (stages `synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`) under `build/` |
| `make abstracts-LEVEL` | LEF and Liberty of a routed partition, one session a corner |
| `make cts-snoop_filter` | The top through its clock tree, on the partitions' views |
| `make model` | Both Murphi protocol models (outside CI) |
| `make bench`, `make mutants` | The testbench and mutant runs through `signoff` |
| `make check-floorplan-LEVEL` | The floorplan and scan chain check on a placed level |
| `make checks` | The project's own checks (`scripts/checks.mk`): four-state simulation, floorplan, SLVT share, idle power and gating share, bench figures, IR share, flat timing |
| `scripts/scan_shift/scan_shift.py` | The scan shift simulation of a level's netlist and chain map |

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere.
Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the implementation specification (partitions, pipeline, credits, clocks, resets).
- `doc/interface.rst`: ports, formats, decisions, orders and registers, enough to verify from.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/implementation.rst`: the flow, floorplan, power grid and port budgets.
- `doc/protocol_models.rst`: the Murphi models and what they found.

## Closed and open

Closed: specification, interface note, review table (32 findings), protocol models, RTL of every unit with 56 tracker entries and the pass queues, the testbench against it (12 runs pass at every level, mutants pass at every level), scan chains at every level with their shift simulation, both partitions routed to GDS with a whole sign-off run each.

Open:

- `tag_bank` sign-off: one output 7.1 ps short, 8 slew pins up to 7% over, the comparison with the RTL (FSM recoding in synthesis), and utilization 56.4% after routing against 52%. See `runs/tag_bank_route_1.rst`.
- `conflict_tracker` sign-off: setup misses up to 82.8 ps, 90 slew pins on the scan enable tree, and utilization 59.3% after routing against 50%.
- The top is not routed and has had no whole sign-off run. Its port inputs reach clock gate enables before a register, which misses after the tree and fails the ECO what-if; the scan enable's functional timing into the partitions misses. RTL changes come before freeze.
- Repair on routed wires is not in the flow yet (`flow/route_repair.tcl` measures only).
- A BIConflict behind a new request in the input or skid register whose bank queue is full still waits (Design review, finding 14).
- The own checks for idle power, IR share and flat timing have not run on final data, and `make signoff` does not exist yet.
